007 Placement density and the drain path
========================================

Global routing of run 006 used 23% of the routing resources (M2 42%, M3
35%), so the placer's target density of 0.62 was spreading the cells far
more than routing needs. The spread is what puts 120 um between the array
and the requantizer. The netlist and floorplan of run 005 were placed again
(global placement to the placed report, 3 or 4 threads, CPUs 8 to 14) with
higher targets and, once, with heavier timing weights on the critical nets:

===============================================  ============  ============  ==========
Placement setting                                setup WNS     setup TNS     cell area
===============================================  ============  ============  ==========
density 0.62 (run 005)                           -141.4 ps     -7.42 ns      21,090 um2
density 0.62, net weight up to 5 on 20% of nets  -141.4 ps     -7.42 ns      21,090 um2
density 0.75                                     -89.6 ps      -3.80 ns      20,999 um2
density 0.80                                     -67.5 ps      -1.99 ns      20,899 um2
density 0.85                                     -40.2 ps      -1.49 ns      20,903 um2
===============================================  ============  ============  ==========

With the pins moved onto their tracks (run 006), the floorplan was made
again and the block placed at 0.85 by ``make place`` (7 threads), and the
neighbouring targets from that floorplan (3 or 4 threads):

===============================================  ============  ============  ==========
Placement setting                                setup WNS     setup TNS     cell area
===============================================  ============  ============  ==========
density 0.85, ``make place``                     -45.8 ps      -1.39 ns
density 0.88                                     -44.2 ps      -0.94 ns      20,896 um2
density 0.90                                     -49.7 ps      -1.30 ns      20,861 um2
===============================================  ============  ============  ==========

Above 0.85 the drain path no longer shortens. At 0.88 its worst instance
spends 662 ps in the adder and saturation, and the column select then drives
8 fF and 17 fF, which with the wire to the drain register takes another
168 ps. The results differ by a few picoseconds with the
thread count of global placement, so the figure of record is the one of
``make place`` at its pinned 8 threads, below.

The heavier net weights changed nothing, cell for cell. At 0.85 the worst path
is still the drain path, now with its wire shortened::

    placed: setup WNS -40.2 ps, TNS -1493.7 ps at the slow corner
    placed: u_engine.u_array, 87 failing endpoints, worst -40.2 ps from
      u_engine.u_array.g_column[2].g_pe[7].u_pe.product[1]$_DFF_P_/QN to u_engine.u_array.drain_data[180]$_DFFE_PP_/D
    placed: u_engine.u_requant, 32 failing endpoints, worst -27.1 ps from
      u_engine.u_array.drain_data[88]$_DFFE_PP_/QN to u_engine.u_requant.g_lane[3].u_lane.product_low[31]$_DFF_P_/D

``PLACE_DENSITY`` is now 0.88. The die stays at the frozen outline and 54%
utilization; only the cells' local packing changes.
