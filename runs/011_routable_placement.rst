011 Routable placement and the drain path
=========================================

Run 010 showed that its placement could not be routed (14,849 violations
after two passes, most of them in bins over 70% cell area), and that the
placement density of 0.88 was what kept its worst path, the array's drain
path, near the clock. This run looked for a placement that routes, found
that the drain path then fails by more than 100 ps, moved the drain one
cycle later in the RTL, and took the new netlist through the tree and the
closure stage.

The worst routed path of run 010
--------------------------------

The routed worst path runs from a PE accumulator through the adder, the
saturation and the column select into ``drain_data[178]``. Its data path
takes 826 ps, and the launching register is clocked 128 ps after the
capturing one, through six delay buffers that the tree builder put in after
its root::

    0.1026 ^ delaybuf_128_clk/Y (BUFx12f_ASAP7_75t_L)
    ...
    0.5505 ^ u_engine.u_array.g_column[2].g_pe[7].u_pe.accumulator[1]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
    1.3762   data arrival time
    1.3115 ^ u_engine.u_array.drain_data[178]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -0.1252   slack (VIOLATED)

Placement density
-----------------

The netlist and floorplan of run 010 were placed again (4 threads each, CPUs
0 to 3 and 4 to 7), at a lower density and at 0.80 with one site of padding
on each side of every cell. The padding keeps gaps for pin access on M2 and
spreads the cells evenly without spreading the array as far:

========================== ============ ============ ==================================
Placement                  setup WNS    setup TNS    10 um bins at 60-70 / 70-80 / 80+%
========================== ============ ============ ==================================
0.88 (run 007)             -44.2 ps     -0.94 ns     (routed: 17 / 41 / 115)
0.72                       -179.2 ps    -4.92 ns     104 / 48 / 0
0.80, padding 1            -128.3 ps    -8.67 ns     110 / 1 / 0
========================== ============ ============ ==================================

At both routable settings the drain path failed by more than 100 ps::

    placed: u_engine.u_array, 134 failing endpoints, worst -110.6 ps from
      u_engine.u_array.g_column[2].g_pe[6].u_pe.product[1]$_DFF_P_/QN to u_engine.u_array.drain_data[167]$_DFFE_PP_/D

The drain one cycle later
-------------------------

The drain register took the adder's output in the cycle of a tile's last
step. It now takes the accumulators one cycle later, and a carry flag masks
the accumulator out of the adder on the next tile's first step (commit
5d78aaf, doc/plan.rst). A report takes 7,412 cycles in place of 7,404, and
the unit testbenches, the testbench, the four-state simulation, coverage
and mutants pass.

The new netlist placed at 0.80 with padding (``make place``, 8 threads)::

    placed: setup WNS -42.7 ps, TNS -756.6 ps at the slow corner
    placed: 10 um bins by cell area, 50-60%: 71, 60-70%: 112, 70-80%: 0, 80-90%: 0, 90-100%: 0, 100-110%: 0
    placed: u_engine.u_array, 30 failing endpoints, worst -42.7 ps from
      u_engine.u_array.g_column[1].column_operand[1]$_DFF_P_/QN to u_engine.u_array.g_column[1].g_pe[7].u_pe.product[14]$_DFF_P_/D
    placed: u_engine.u_requant, 24 failing endpoints, worst -38.6 ps from
      u_engine.u_writer.lane_scales[1][0]$_DFFE_PP_/QN to u_engine.u_requant.g_lane[4].u_lane.product_low[31]$_DFF_P_/D

The synthesis script named the PE and the requantizer lanes for mapping one
module at a time, but those names matched no module (Yosys warned), so only
the softmax lanes were mapped apart. Mapped apart as intended (3 threads,
CPUs 12 to 14), the netlist placed at -24.0 ps (TNS -0.15 ns), with 112,463
cells in place of 101,585 and 6.8% more area. The flat mapping was kept for
its cell count, and the names that matched nothing were taken out of the
script.

Clock tree
----------

The tree was built on the new placement with and without ``-balance_levels``
(4 threads each), each followed by the tree stage's repair and the tree
report:

================================ ===================== =====================
Figure after the tree            ``-balance_levels``   without
================================ ===================== =====================
delay buffers                    129                   125
register insertion, SS mean      450.6 ps              424.6 ps
register skew, SS                114.6 ps              117.9 ps
register skew, FF                85.5 ps               103.4 ps
port registers from the mean     63.4 ps               59.6 ps
setup WNS, SS                    -25.9 ps              -26.7 ps
hold WNS, FF                     -57.1 ps              -76.7 ps
================================ ===================== =====================

The flag stays in ``CTS_ARGS`` for the lower skew at FF and the smaller hold
miss.

Closure stage
-------------

The closure stage of run 009 on this tree's database took setup from -25.9
to -67.7 ps (TNS -0.47 ns) while it mended hold at FF from -57.8 to +9.2 ps.
The new worst path ran from a sequencer register through two HB4 delay
cells and two buffers of hold repair, 362 ps in all, before its logic::

    u_engine.u_sequencer.layer[22]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    142.8  648.0 v hold53063/Y (HB4xp67_ASAP7_75t_R)
     44.5  692.4 v hold50996/Y (BUFx2_ASAP7_75t_L)
    131.0  823.4 v hold53064/Y (HB4xp67_ASAP7_75t_R)
     44.3  867.7 v hold40694/Y (BUFx2_ASAP7_75t_L)

The delay was there for the next register of the scan chain, whose scan
input missed hold by the skew between the clock-gate subtree of the
launching register and the ungated tree of the capturing one (78 ps at FF),
but hold repair had put it on the register's whole output net.

A trial step took every load that is not a scan input or a delay cell off
such chains and back onto the register's own net, and repaired hold again.
On the stage's database it moved 1,409 loads, and setup went to -17.0 ps with
hold at +10.0 ps after 160 more delay cells. As part of the stage, ahead of
legalization, the same step left setup at -168.3 ps: many of the moved loads
were SRAM data and address inputs, which need their 50 ps of hold, and the
second hold repair put HB4 cells (145 to 175 ps each at SS) into the middle
of configuration and sequencer paths::

    closure: 1409 loads taken off hold chains
    [INFO RSZ-0046] Found 1374 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -58.849 | -7737.888 | u_engine.u_softmax.write_bank[1]$_DFFE_PP_/D
    closure: after closure, setup WNS -168.3 ps, TNS -1827.6 ps at the slow corner

Restricting hold repair to HB1 and HB2 cells changed nothing on this
database. The step was then made to weigh each load's own hold slack
(``untangle_hold_chains``): every load is taken onto the register's own net,
and where its hold slack falls under the 10 ps margin it steps back down the
chain, one delay cell at a time, until the slack holds. Hold is repaired once
more afterwards. In the closure stage, after the port register step (2
threads, the same tree database, in a variant of its own)::

    [INFO RSZ-0032] Inserted 45 hold buffers.
    closure: 1005 of 1452 loads taken earlier on hold chains
    [INFO RSZ-0032] Inserted 5 hold buffers.
    closure: after closure, setup WNS -8.6 ps, TNS -61.8 ps at the slow corner
    closure: after closure, hold WNS 7.9 ps, TNS 0.0 ps at the fast corner

Both steps are in the closure stage from commit 671bbe9 on.

The tree clocked 65 registers of the output port 63 ps ahead of the register
mean, behind a short clock-gate subtree of the formatter. A new step
(``balance_port_registers``) gives each early leaf group of port registers up
to four BUFx4f stages on its clock pins until it is within 20 ps of the mean.
On the tree's database it added 32 buffers and brought the port registers to
40.2 ps of the mean with setup unchanged. The registers at the end of each
scan chain no longer count as port registers, since the scan outputs have no
port budget.

The closure stage as run (``make cts-closure``, 8 threads)::

    closure: after the tree, setup WNS -25.9 ps, TNS -163.9 ps at the slow corner
    closure: after the tree, hold WNS -57.8 ps, TNS -30139.1 ps at the fast corner
    closure: useful skew on 27 registers with 22 buffers
    [INFO RSZ-0032] Inserted 44 hold buffers.
    closure: after closure, setup WNS -67.7 ps, TNS -468.6 ps at the slow corner
    closure: after closure, hold WNS 9.2 ps, TNS 0.0 ps at the fast corner
    cts: 10 um bins by cell area, 50-60%: 55, 60-70%: 76, 70-80%: 78, 80-90%: 5, 90-100%: 0, 100-110%: 0

The tree, its repair and the closure stage filled 83 bins past 70%, against
none at placement. In a trial on the tree's database (2 threads), the port
register step and one round of useful skew alone left setup at -1.4 ps, so
nearly all of the stage's loss comes with hold repair.

Global routing
--------------

Global routing (``make stage-5_1_grt``, 8 threads) took 4.5 minutes, against
about 30 for run 009, and ended with no overflow::

    Total          5106508       1368478           26.80%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1001385 um

Timed at global-route parasitics (a script of its own on ``5_1_grt.odb``,
4 threads), setup is -89.3 ps (TNS -16.5 ns) and hold -6.8 ps, against
-150.6 ps and -61.2 ps for run 009 at the same point. The worst endpoints are
two sequencer registers behind hold delay cells, a weight bank's address
register and PE product registers, each between -50 and -90 ps.

Detailed routing was started on this database with its passes limited to
nine (``DETAILED_ROUTE_END_ITERATION=8``, 8 threads). Its first pass took
44.6 minutes (35.7 GB) and ended at 44,345 violations, against 66,591 after
49 minutes for run 010, most of them again on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   2271      0    457      0    268      0     16      0      1      0      0
    Metal Spacing      149      0    985      0   3233      0    807      0    150      0     14      0      1
    Recheck             32      0   7673      0   5167      0   1540      0    198      0      7      0      0
    Short                0      1   3890    162    874     33    562     57    110      1     15      0      0
    eolKeepOut           0      0  11982      0   1616      0   1211      0     75      0      3      0      0

The second pass went at about an hour, so nine passes could not have ended
inside the session, and a route that is stopped leaves no database. The run
was stopped and started again with three passes
(``DETAILED_ROUTE_END_ITERATION=2``), so that its database can be carried on
by the ECO stage's routing.

================================= ============== ==============
Figure                            run 009/010    this run
================================= ============== ==============
placed setup WNS                  -44.2 ps       -42.7 ps
setup after the closure stage     -66.1 ps       -67.7 ps
hold at FF after the closure      -2.0 ps        +9.2 ps
setup at global-route RC          -150.6 ps      -89.3 ps
hold at global-route RC           -61.2 ps       -6.8 ps
10 um bins over 70%               156 (routed)   83 (tree)
global route time                 about 30 min   4.5 min
================================= ============== ==============

The rtl check of run 010
------------------------

The rtl check of run 010 proved 24 registers different from the RTL and
found no partner for 2,723. The 24 are pairings of registers that synthesis
merged or renumbered, and simulation found no functional difference on
them. Synthesis merged
the writer's eight 21-bit ``lane_scales`` into two 84-bit words, so the
check paired the netlist's ``lane_scales[1][20:0]`` (the RTL's lane 4) with
the RTL's lane 1. With three columns, ``accumulate_last[1]`` equals
``operand_last[2]`` and was merged with it, and the low three bits of
``destination_word_offset`` are always zero after a load. Verilator runs of
the RTL and of the synthesized netlist (cells from their Liberty functions)
on six bench cases agreed on every one of these registers, under the
mapping, after each register's first write, over about 171,000 cycles. The
check itself was not run again. Most unmatched registers come from
register arrays that synthesis merges and renumbers. Mapping the named
arrays to flops word by word ahead of synthesis (``memory_collect`` and
``memory_map``) cut the netlist's unmatched flop names from 536 to 87 in a
trial synthesis outside the flow, and is left for the next synthesis. The
exponent tables' index registers move through the tables into
``table_value`` and ``table_delta``, which is now listed under
``[[retimed]]`` in the sign-off configuration.

The second pass of that route was stopped too, when the closure stage with
the two new steps was ready, so that the route would start from its
database. Its global route (5 threads) also ended with no overflow, at
1,005,863 um, and its timing at global-route parasitics is better on the
worst path but not on the total::

    closure: global route, setup WNS -50.6 ps, TNS -14493.8 ps at the slow corner
    closure: global route, hold WNS -6.4 ps, TNS -84.1 ps at the fast corner

The many endpoints between -40 and -50 ps are PE product registers, whose
column operand is broadcast to the eight PEs of a column, and requantizer
results. Detailed routing of this database runs with two passes
(``DETAILED_ROUTE_END_ITERATION=1``).

Scan chains by clock net
------------------------

Most of the hold misses after the tree were scan inputs fed by a register on
another clock-gate subtree, because each chain ran a serpentine through its
strip of the die whatever the registers' clocks. The stitching script now
keeps the registers of one clock net together: the groups of a strip are
ordered by a serpentine over their centres, and each group is stitched by a
serpentine of its own. The same floorplan was placed, and the tree and the
closure stage run, in a variant of its own (5 threads, CPUs 8 to 12):

=================================== ================ ================
Figure                              by position      by clock net
=================================== ================ ================
placed setup WNS                    -42.7 ps         -64.1 ps
hold buffers of the tree stage      11,806           4,883
setup after the tree stage          -25.9 ps         -29.2 ps
hold after the tree stage           -57.8 ps         +7.3 ps
setup after the closure stage       -8.6 ps          +0.1 ps
setup TNS after the closure stage   -61.8 ps         0
hold after the closure stage        +7.9 ps          +9.2 ps
10 um bins at 70-80 / 80-90%        79 / 5           55 / 0
register skew, SS                   156.3 ps         112.8 ps
port registers from the mean, SS    40.2 ps          39.8 ps
global route wirelength             1,005,863 um     884,797 um
setup at global-route parasitics    -50.6 ps         -49.9 ps
setup TNS there                     -14.5 ns         -10.9 ns
hold at global-route parasitics     -6.4 ps          -1.0 ps
=================================== ================ ================

The closure stage's log on this database::

    [INFO RSZ-0032] Inserted 117 hold buffers.
    closure: 585 of 1278 loads taken earlier on hold chains
    [INFO RSZ-0032] Inserted 4 hold buffers.
    closure: after closure, setup WNS 0.1 ps, TNS 0.0 ps at the slow corner
    closure: after closure, hold WNS 9.2 ps, TNS 0.0 ps at the fast corner

``make scan-shift`` on the new placement shifted every chain clean
(``SCAN PASS 2264 bits checked``), and the floorplan check found no
failure. The worse placed setup is on the requantizer's product registers, which the
useful skew of the closure stage takes. The stitching is in the flow from
commit 39eacd6 on. Its database was not routed in this
session; the route in progress is that of the position-stitched database.

Detailed route of the position-stitched database
------------------------------------------------

The two-pass route of the database from the closure stage with the hold
chain step (stitched by position, commit 671bbe9) ended at 6,307
violations, against 14,849 after the same two passes of run 010. The second
pass took 67 minutes, with a peak of 38.4 GB::

    [INFO DRT-0199]   Number of violations = 6307.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Metal Spacing       57    134      0   1322      0    123      0     16      0      6      0
    Short                0    242      3     96      0     36      0      1      0      0      0
    eolKeepOut           0   1929      0    300      0    340      0      3      0     18      0

The database after fill (``5_3_fillcell.odb``) is kept for the ECO stage's
further passes. It was not extracted or signed off in this session.
