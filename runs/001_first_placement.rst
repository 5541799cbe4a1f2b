001 First placement of the RTL
==============================

The first run took the full RTL through synthesis, the scan swap, the floorplan, the power grid and global
placement with chain stitching. Synthesis gave 99,521 cells and 16,253 flops, 18,674 um2 with the eight
macros (11.0% SLVT cells). The outline came out at 288.684 x 180.360 um, 53.9% over the L core with scan
flops counted. Every region of the floorplan placed between 55% and 62% of its rows.

The flow's own timing report showed -700 ps at the slow corner. Reading the paths showed three faults in the
constraints, not in the design:

- ``rst_n`` and ``ring_rst_n`` carried a 30% input delay that counted inside their 889 ps maximum delay.
  They now have a zero input delay, which only gives their paths a start clock.
- ``scan_en`` and ``test_mode``, left free in the flow, reached the ring clock domain from a core clock input
  delay (no common period) and the 16,000 SE pins through a 267 ps budget. The flow now bounds them by the
  shift budget with a maximum delay, in a branch that sign-off never reads.
- The synchronizer exception named the first-stage cells, so it also covered their SE pins. It now names the
  D pins.

Re-timed on the same placed database with the corrected SDC, four units still fail at the slow corner::

    placed: setup WNS -423.7 ps, TNS -280537.6 ps at the slow corner
    placed: hold WNS -13.2 ps at the fast corner
    placed: u_engine.u_requant, 412 failing endpoints, worst -423.7 ps from u_engine.u_array.accumulate_last[1]$_SDFF_PP0_/QN to u_engine.u_requant.g_lane[6].u_lane.product_low[31]$_DFF_P_/D
    placed: u_engine.u_array, 1247 failing endpoints, worst -333.3 ps from u_engine.u_array.operand_first[1]$_SDFF_PP0_/QN to u_engine.u_array.g_column[0].g_pe[6].u_pe.shadow[0]$_DFF_P_/D
    placed: u_engine.u_softmax, 222 failing endpoints, worst -224.7 ps from u_engine.u_softmax.g_lane[0].u_lane.product[21]$_DFFE_PP_/QN to u_engine.u_softmax.g_lane[0].u_lane.probabilities[28]$_SDFFCE_PP1P_/D
    placed: u_config, 20 failing endpoints, worst -51.0 ps from u_engine.u_writer.scale_index[0]$_SDFFE_PP0P_/QN to u_config.scale_data[20]$_DFF_P_/D

The worst array path runs from the tile-start select through the 25-bit accumulate and its saturation into the
shadow register, about 30 cells deep, most of them MAJ cells of a ripple carry. The synthesis script had left
out the parallel-prefix carry map that the stock script passes, so every adder rippled. Run 002 adds that map
and Booth multipliers. The hold misses are the macro inputs before the clock tree, as expected.

``signoff run --early`` on this database, with the corrected SDC, ended SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passing. It noted a hold false path from the FIFO words that also covered the
scan path inside one clock; that exception is now limited to the reading clock.

======================  ==============  ==============
Figure                  Flow's report   Corrected SDC
======================  ==============  ==============
Setup WNS, slow         -700.0 ps       -423.7 ps
Setup TNS, slow                         -280.5 ns
Failing endpoints                       1,901
Hold WNS, fast          -13.2 ps        -13.2 ps
Placed cell area        21,825 um2      21,825 um2
======================  ==============  ==============

Not run: clock tree, routing and the whole sign-off; no timing repair after placement.
