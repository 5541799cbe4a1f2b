Release 1.3 power changes, applied by `make lp-rtl` (flow/flow.mk) to a copy of rtl/ in build/lp/rtl.
The released RTL (release 1.2) stays as it is in rtl/. The layout takes this logic by
flow/scripts/eco_power.tcl on release 1.2's placed database; the patched copy is synthesized as the
sign-off's reference netlist and simulated by the bench.

csid_skid.sv: the main register loads only when a word arrives. The bench's workload drives random
data on the idle report and model ports. On release 1.2 the model loader's skid register loaded that
data on every cycle, each bit toggling on about half of them (workload activity of the release 1.2
sign-off run), and with it the data pins of the 7,648 configuration flops behind their clock gates.

csid_sram_256x64.sv: each macro has a clock gate of its own, opened by the registered macro enable.
The fakeram Liberty charges 1.345 pJ on each clock-pin edge whatever ce_in is, and on the workload
each macro is enabled on 22 to 35% of the cycles.

--- a/rtl/csid_skid.sv
+++ b/rtl/csid_skid.sv
@@ -42,8 +42,10 @@
       in_ready <= ~spare_valid_next & ~hold;
     end
 
+  // The main register loads only when a word arrives, and holds while the input idles, so
+  // that idle data on the input toggles neither this register nor what it drives.
   always_ff @(posedge clk) begin
-    if (load_main)
+    if (load_main & (spare_valid | take))
       out_data <= spare_valid ? spare_data : in_data;
     if (~load_main & take)
       spare_data <= in_data;
--- a/rtl/csid_sram_256x64.sv
+++ b/rtl/csid_sram_256x64.sv
@@ -30,8 +30,19 @@
 
   assign macro_enable = en_q & ~test_mode;
 
-  fakeram_256x64 u_macro (
+  // The macro is clocked only on a cycle with an access. Its enable is a register output that
+  // settles a cycle ahead of the edge that it passes.
+  logic macro_clk;
+
+  csid_clock_gate u_macro_gate (
     .clk(clk),
+    .enable(macro_enable),
+    .test_enable(1'b0),
+    .gated_clk(macro_clk)
+  );
+
+  fakeram_256x64 u_macro (
+    .clk(macro_clk),
     .ce_in(macro_enable),
     .we_in(we_q),
     .addr_in(addr_q),
