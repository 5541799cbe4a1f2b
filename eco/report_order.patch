Report order change, applied by `make lp-rtl` (flow/flow.mk) after eco/lp_power.patch. The layout
takes this logic by flow/scripts/eco_report_order.tcl after flow/scripts/eco_power.tcl.

csid.sv: the report port closes between frames for a model frame offered on wld_valid in the
current cycle as well as in the cycle before, so that a model offered one cycle ahead of a report
header goes first (Interface of csid, Model and report order).

--- a/rtl/csid.sv
+++ b/rtl/csid.sv
@@ -118,6 +118,11 @@
     else
       model_request <= wld_valid;
 
+  // the report port also closes for a model offered in this cycle
+  logic model_offered;
+
+  assign model_offered = model_request | wld_valid;
+
   // report input and dequantizer
   logic         header_allowed;
   logic         header_window;
@@ -144,7 +149,7 @@
     .rpt_last(rpt_last),
     .rpt_ready(rpt_ready),
     .header_allowed(header_allowed),
-    .model_request(model_request),
+    .model_request(model_offered),
     .header_window(header_window),
     .header_accepted(header_accepted),
     .model_valid(model_valid),
