002 Parallel-prefix adders and Booth multipliers
================================================

Run 001 showed every adder of the design mapped as a ripple carry, because the project's synthesis script
had dropped the parallel-prefix carry map that the stock script passes. This run adds that map
(``lcu_kogge_stone.v``) and Booth encoding of the multipliers (``synth -booth``), with the SDC corrections
from run 001. The RTL is that of commit 73e723a, whose array drains through one register instead of a
shadow register per PE.

Synthesis gave 101,746 cells (13.6% SLVT) and 15,869 flops, 18,705 um2 with the macros. The outline is the
same, 288.684 x 180.360 um, at 53.8% with scan flops. After placement the cells take 21,358 um2, 57.7% of
the L core, and each region of the floorplan holds 52% to 59% of its rows. The chains came out as 8 of
1,943 or 1,944 flops on ``clk`` and one of 324 on ``ring_clk``.

From ``make place-report``::

    placed: setup WNS -199.3 ps, TNS -68571.1 ps at the slow corner
    placed: hold WNS -13.2 ps at the fast corner
    placed: u_engine.u_requant, 324 failing endpoints, worst -199.3 ps from u_engine.u_writer.draining[20]$_DFFE_PP_/QN to u_engine.u_requant.g_lane[2].u_lane.product_low[30]$_DFF_P_/D
    placed: u_engine.u_array, 434 failing endpoints, worst -181.1 ps from u_engine.u_array.accumulate_first[1]$_SDFF_PP0_/QN to u_engine.u_array.drain_data[2]$_DFFE_PP_/D
    placed: u_config, 21 failing endpoints, worst -114.3 ps from u_engine.u_writer.scale_index[4]$_SDFFE_PP0P_/QN to u_config.scale_data[8]$_DFF_P_/D
    placed: u_engine.u_softmax, 9 failing endpoints, worst -35.7 ps from u_engine.u_softmax.exponent_multiplier[9]$_DFFE_PP_/QN to u_engine.u_softmax.g_lane[0].u_lane.scaled_overflow$_DFF_P_/D

The requantizer still does its 24 x 16 multiply in one cycle behind the drain register, the array's
accumulate, saturation and drain select still take one cycle, and the scale read multiplexer of the
configuration unit (288 entries) reaches ``scale_data`` in one cycle. These need pipeline changes in the RTL;
timing repair after placement is not expected to recover 200 ps. The hold misses are the SRAM inputs before
the clock tree.

``signoff run signoff/csid.toml --early`` on this database::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 14 s
    PASS  constrained  19 of 19 items passed, 84 s
          note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  exceptions   3 of 3 items passed, 84 s
    PASS  sdc          23 of 23 items passed, 84 s
    SIGNOFF PARTIAL csid (not signed off): 5 passed

``make check-floorplan`` passed with no failures. ``runs/002_placement.png`` shows the placed cells coloured
by unit (grey where synthesis named a gate itself).

==================  ================  ================
Figure              001, ripple       002, prefix
==================  ================  ================
Synthesized cells   99,521            101,746
Setup WNS, slow     -423.7 ps         -199.3 ps
Setup TNS, slow     -280.5 ns         -68.6 ns
Failing endpoints   1,901             788
Hold WNS, fast      -13.2 ps          -13.2 ps
Placed cell area    21,825 um2        21,358 um2
==================  ================  ================

Not run: timing repair after placement, clock tree, routing and the whole sign-off. The stage took
4 min for synthesis, 2 min for the floorplan and 15 min for placement on 8 threads.
