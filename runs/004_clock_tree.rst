004 Clock tree on the project's own hooks
=========================================

This run took the RTL of commit edc043c (scale read in two cycles) through ``make place`` and then the
clock tree stage, which now runs on the project's own hooks. The tree builder gets a BUFx12f tree with clock
wires estimated on M5, and its own timing repair is skipped. Before the tree, the eight SRAM clock pins are
taken off the clock net, so that the builder doesn't put them on a separate macro tree. After the tree, each
pin joins the buffer net nearest to it whose arrival at the slow corner lies 70 ps ahead of the register mean.
The SDC is then read again against the built tree, setup is repaired at the slow corner and hold at the fast
one with a 10 ps margin, and the cells are legalized. ``make cts-report`` writes
``reports/.../4_clock_tree.rpt``, with insertion delay and skew at the registers and at the port registers,
the macro clock pins against the register mean, and the macro input hold at the fast corner.

Synthesis gave 100,581 cells (12.0% SLVT) and 16,395 flops. The outline is unchanged at 288.684 x 180.360 um,
53.8% over the L core. ``runs/placed.png`` shows the placed cells by unit.

Placement
---------

From ``make place``::

    placed: setup WNS -119.3 ps, TNS -4726.5 ps at the slow corner
    placed: hold WNS -13.0 ps at the fast corner
    placed: u_engine.u_array, 114 failing endpoints, worst -119.3 ps from u_engine.u_array.g_column[2].g_pe[7].u_pe.product[0]$_DFF_P_/QN to u_engine.u_array.drain_data[186]$_DFFE_PP_/D
    placed: u_engine.u_requant, 43 failing endpoints, worst -96.4 ps from u_engine.u_array.drain_data[131]$_DFFE_PP_/QN to u_engine.u_requant.g_lane[5].u_lane.product_high[31]$_DFF_P_/D
    placed: u_engine.u_softmax, 28 failing endpoints, worst -29.5 ps from u_engine.u_softmax.exponent_multiplier[1]$_DFFE_PP_/QN to u_engine.u_softmax.g_lane[0].u_lane.table_value[4]$_DFF_P_/D
    placed: u_csr, 1 failing endpoints, worst -14.6 ps from u_formatter.frame_sent_ok$_SDFF_PP0_/QN to u_csr.report_count[31]$_SDFF_PP0_/D

The configuration unit's scale path is gone. The worst array path is 768 ps of accumulate, saturation and
drain select in column 2, followed by 153 ps of wire in one BUFx24 to the drain register, which the placer
left beside the requantizer. The logic alone would meet the cycle with about 70 ps to spare. Placement
repair was not added to ``make place``, because it would size against ideal clocks, and the macro read paths
and the clock gate enables change by 70 ps or more once the tree is built.

Clock tree
----------

The first attempt showed -318 ps before repair, with the reset paths worst. ``rst_n`` and ``ring_rst_n`` took
their input delay from ``at_mean_arrival``, whose reference pin added the 400 ps tree latency to a
``set_max_delay -ignore_clock_latency`` bound. They now take the bare clock, which only gives their paths a
start clock, and the run was started again.

From the tree stage's log::

    cts: 392 buffer nets in the clk tree, register mean 400.1 ps, macro target 330.1 ps
    cts: u_abank0.u_macro/clk on delaynet_61_clk, driver at 324.6 ps, 10.3 um away
    cts: u_wbank2.u_macro/clk on clknet_leaf_33_clk, driver at 327.0 ps, 28.2 um away
    [INFO RSZ-0094] Found 607 endpoints with setup violations.
           0* | ... | -255.046 |   -34639.0 |   -33341.6 |    607 | u_engine.u_array.drain_data\[186\]$_DFFE_PP_/D

Setup repair took 18 minutes and left the drain path, which no sizing mends::

    final |      66 |    3636 |      777 |     34 |   609 |    +0.4% | -146.785 |    -5933.8 |    -5763.4 |    192 | u_engine.u_array.drain_data\[190\]$_DFFE_PP_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Hold repair found 10,026 endpoints under the 10 ps margin, inserted 11,072 buffers (+3.7% area) and still
left misses, the worst on a scan path::

    final |       0 |   11072 |            0 |    +3.7% | -106.047 | -30904.219 | u_model_loader.u_skid.out_data[49]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    cts: setup WNS -148.3 ps, TNS -6074.1 ps at the slow corner
    cts: hold WNS -91.5 ps, TNS -30758.5 ps at the fast corner

The clock report then stopped on a method that OpenSTA's instance object lacks, and later on
``all_fanout``, which OpenROAD doesn't have. Both were replaced, but the stage did not write
``4_1_cts.odb``, so insertion delay, skew, the macro clock arrivals and the macro input hold were not
obtained. The hold misses of about 100 ps at the fast corner point to skew between gated and free branches
(the builder balanced 508 clock gates on a tree of their own and added 122 delay buffers), which the report
must show before the margin or the tree is changed.

==========================  ================  ================
Figure                      placed            after the tree
==========================  ================  ================
Setup WNS, slow             -119.3 ps         -148.3 ps
Setup TNS, slow             -4.7 ns           -6.1 ns
Hold WNS, fast              -13.0 ps          -91.5 ps
Cell area                   20,952 um2        not written
==========================  ================  ================

Not run or not checked: the clock report on a built tree (the stage must run again), routing, and the
sign-off. The 10 ps hold margin covers the fast-corner difference between the flow's single parasitic read
and sign-off's extraction (about 6 ps) and a few picoseconds of estimate error, and was not yet judged
against sign-off. The drain path needs the drain registers placed near the array or a pipeline stage.
