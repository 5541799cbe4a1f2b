012 Spread placement, calibrated parasitics and repair at global route
======================================================================

Run 011 left a placement that used about two thirds of the L, a closure
stage that ended near zero at placement parasitics and 50 ps short at global
routing, and a detailed route that took an hour and 38 GB a pass. This run
attacked the four causes one by one: the PE operand broadcast in the RTL,
the optimism of the placement estimates, the placement density, and the
supply grid above the routing layers. Each idea was judged at placement, the
tree or global routing before the database was routed.

Column operand copies
---------------------

The largest group of endpoints between -40 and -50 ps at the global route of
run 011 were PE product registers, each column's operand register driving
the multipliers of eight PEs. Detailed routing also warned about these
nets::

    [WARNING DRT-0120] Large net net39633 has 149 pins which may impact routing performance.

Each PE now has its own copy of the column operand register (module
``csid_operand_copy``, loaded by the column's gated clock in the same cycle
as the single register was). Yosys merges equal registers whatever their
``keep`` attribute, so the module is mapped on its own and flattened
afterwards. The same synthesis maps the named register arrays word by word
ahead of ``synth``, for the rtl check. The unit testbenches, the testbench
(7,412 cycles a report), coverage (99.3% of lines, 97.6% of branches) and
mutants (30 of 30, 17 of 20) pass. One mutant that the command proved
equivalent before, the reset term of a column's operand clock gate, now
survives because its proof over eight copies was undecided. It is listed in
the verification document. The netlist has 103,320 cells and 18,971 um2.

Placement parasitics
--------------------

Run 011's closure stage ended at +0.1 ps at placement parasitics and global
routing then gave -49.9 ps. On run 010's routed database, with the
extracted parasitics of its sign-off run, the 1,200 worst endpoints were
compared against the placement estimate at scaled wire resistance and
capacitance (a script of its own, 1 thread):

=========== ============== ============== ================================
Scale       WNS            TNS            mean slack, estimate - extracted
=========== ============== ============== ================================
extracted   -125.2 ps      -9,155 ps
1.00        -66.1 ps       -196 ps        +32.2 ps
1.15        -99.1 ps       -2,887 ps      +12.0 ps
1.30        -133.2 ps      -14,860 ps     -9.3 ps
1.45        -203.8 ps      -37,277 ps     -31.4 ps
=========== ============== ============== ================================

The flow's layer file now scales the signal wire estimate by 1.2, which
leaves the mean within about 4 ps. Run 010's route was not converged, so its
extracted wires carry some detours.

Placement density
-----------------

The new netlist was placed four ways from the same floorplan (3 or 2 threads
each), with the calibrated estimates and with less M2 to M4 capacity in
global routing (0.50, 0.40 and 0.30 against the platform's 0.25). The
routability mode raised the lower targets back to 0.77 on its own
(``GPL-0057 Target density at minimum routing congestion: 0.7679``), so the
trials at 0.72 and 0.66 gave the same placement. Without the mode, 0.66
spread the cells over the whole L, the northwest corner and the east end
included, and had the better timing:

================================= ============ ============ ============ ============
Figure                            0.80         0.72         0.66         0.66, no
                                                                         routability
================================= ============ ============ ============ ============
placed setup WNS                  -85.3 ps     -111.3 ps    -111.3 ps    -80.5 ps
placed setup TNS                  -6.37 ns     -9.50 ns     -9.50 ns     -3.23 ns
placed bins 60-70 / 70-80%        96 / 1       41 / 0       41 / 0       54 / 0
hold buffers of the tree stage    5,122        4,917        stopped      3,747
setup after the tree              -27.3 ps                               -6.2 ps
setup after the closure stage     0.0 ps                                 -4.8 ps
hold after the closure stage      +8.9 ps                                +10.0 ps
bins 70-80% after the tree        48                                     14
register skew, SS / FF            108.2 / 57.2                           108.5 / 82.6
setup at global route, repaired   -4.0 ps                                -1.2 ps
setup TNS there                   -13.9 ps                               -4.9 ps
hold at global route              +4.5 ps                                +3.3 ps
bins 70-80% at global route       51 (1 over)                            16
global route wirelength           883,063 um                             921,636 um
================================= ============ ============ ============ ============

The trials at 0.72 and 0.66 with the routability mode were stopped in the
tree stage, since their placements were the same and the trial without the
mode was ahead of them. The flow now places at 0.66 without the routability
mode (commit e4950ff).

Repair at global-route parasitics
---------------------------------

The flow had skipped the repair after global routing, since its hold pass
went at 50 endpoints a minute over 4,514 endpoints in run 009. With the scan
chains stitched by clock net and the calibrated estimates, the trial at 0.80
reached it at -20.7 ps with 354 failing endpoints, and it took 7.4 minutes::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -20.747 |    -1277.8 |    -2783.2 |    354 |
    final |       6 |     341 |      145 |      6 |    44 |    +0.1% |    0.017 |        0.0 |        0.0 |      0 |
    [INFO RSZ-0032] Inserted 561 hold buffers.
    Took 445 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose

At 0.66 the step took 6.7 minutes and 440 hold buffers. It is now part of
the flow. Against run 011, detailed routing now starts at -1.2 ps in place
of -49.9 ps.

The supply grid
---------------

Run 010's VSS drop of 2.25% peaked at ``u_abank3``, at the activation arm's
east end. The VSS bumps that lie wholly over the L are nine against
eighteen for VDD, and the nearest to that corner stand about 50 um away, so
the current runs sideways through the chip grid. Weighting each segment of
the sign-off run's current map by its resistance put 24% of the grid's loss
in M9, 10% in M8 and 17% in their vias, and the rest in the vias and straps
of M5 to M7. M8 and M9 lie above the routing layers, so they can grow
without touching placement or routing: four M9 straps of 1.9 um now run
under each bump pad in place of two of 1.6 um, and M8 straps of 1.9 um stand
on a 6.25 um pitch in place of 1.6 um on 12.5 um. The deck allows M8 up to
2 um. The placement from the new floorplan was the same, cell for cell
figure for figure, as that of the 0.66 trial on the old grid.

Detailed route
--------------

The route was started with six passes (``DETAILED_ROUTE_END_ITERATION=5``,
8 threads) and stopped after 17 minutes, when the first pass was on course to
take 40 minutes and six passes would not have left time for the sign-off
run in the session. It was started again with two passes. The first pass
took 39 minutes and ended at 33,183 violations, against 44,880 for run 011
and 66,591 for run 010, and the second took 56 minutes (peak 38.4 GB)::

    [INFO DRT-0199]   Number of violations = 3575.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     75      0     25      0      7      0      1      0
    EOL                  0    264     19      0     17      0      0      0      1      0      0
    Metal Spacing       53     95    457      0     52      0     11      0      2      0      1
    Recheck             20    488    349      0     36      0      0      0      0      0      0
    Short                0    109      8      0      4      0      2      0      1      0      0
    eolKeepOut           0   1323     89      0     59      0      0      0      6      0      0

============================ ============ ============ ============
Violations                   run 010      run 011      run 012
============================ ============ ============ ============
after the first pass         66,591       44,880       33,183
after the second pass        14,849       6,307        3,575
============================ ============ ============ ============

Most of what is left is again end-of-line keep-out on M2 next to pins.
The memory of the router did not follow the violations: it rose to 24 GB
within the first fifth of the first pass, as in runs 010 and 011.

.. image:: 012_routed.png
   :width: 480
   :alt: routed layout of run 012, M1 to M5

The routed picture (``scripts/gds_picture.py`` on the final GDS, M1 to M5
only) shows the wiring over the whole L.

Sign-off run
------------

The database after two passes went through fill and the finishing stage
directly, without the routed ECO stage (``make eco``), which was left out for
time. The views were written beside the sign-off run, one corner a session.
``signoff run signoff/csid.toml --record -j 8`` took 45 minutes::

    FAIL  rtl          7 of 8 items passed, 2595 s
            fail pending/*: nothing fails under the pending row csid:rtl: remove the row
    FAIL  ir           2 of 3 items passed, 1438 s
            fail pending/*: nothing fails under the pending row csid:ir: remove the row
    OPEN  slack        30 of 36 items passed, 758 s
            fail hold/func/SS: -0.005022 ns (at least 0), scan_in[8] to u_ring.line_data[1][7]$_DFF_P_/SI; 1 of 34273 endpoints miss
    OPEN  clocks       13 of 16 items passed, 1233 s
            fail port_skew/func/SS/clk: 0.04508 ns (at most 0.04445), u_engine.u_softmax.g_lane[0].u_lane.product[35]$_DFFE_PP_/CLK at 0.3865, mean 0.4316
            fail slew/func/TT: 153.25 ps (at most 60), u_engine.u_array.drain_data[91]$_DFFE_PP_/CLK; 41 of 16585 pins over
    OPEN  electrical   12 of 13 items passed, 753 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[8]
    OPEN  lvs          6 of 7 items passed, 331 s
            fail shorts: 111 shorts
    SIGNOFF FAIL csid (not signed off): 20 passed; failed: rtl, ir; open: routing, drc, lvs, slack, clocks, electrical

The two failures are pending rows with nothing left under them: the rtl
check now pairs every register with the register arrays mapped word by word,
and the grid passes its drop limit. Both rows were taken out of
``signoff/pending``.

================================ ==================== ====================
Figure                           run 010              run 012
================================ ==================== ====================
setup WNS at SS, routed          -125.2 ps            +12.7 ps
hold WNS, routed                 -56.3 ps (FF)        -5.0 ps (SS), one
                                                      endpoint
router violations                12,893               3,575
DRC rules over a stock block     13                   5 (26 markers)
LVS shorts                       836                  111
VSS / VDD static drop            2.25% / 1.50%        1.62% / 0.94%
port register skew, SS           44.6 ps              45.1 ps
clock-pin slew at TT             102.9 ps, 46 pins    153.3 ps, 41 pins
slew and capacitance             369 pins over        none over
power at TT                      66.9 mW              67.1 mW
cell area                        17,415 um2           16,802 um2
================================ ==================== ====================

The one hold miss is the first flop of the ring clock's scan chain, which
``scan_in[8]`` reaches with no input buffer. The port was not buffered in
any stage from placement on, and the same port fails the port-buffer item of
the electrical check. The early port register is a softmax product register
on a short clock-gate subtree, and the slow clock pins are the array's
drain registers behind their single clock gate. None of these was repaired,
since the routed ECO stage was not run.

The project's own checks on the final database (``make scan-shift-fails``
with the final database, ``xcheck``, ``xcheck-fails``, ``check-floorplan``,
``check-floorplan-fails``, ``vt-mix-fails``, 3 threads) passed and caught
their bad inputs::

    SCAN PASS 2288 bits checked
    scan-shift-fails: caught
    XCHECK PASS
    xcheck-fails: caught
    check_floorplan: 0 failures
    vt_mix: 129665 cells, SLVT 6.4%, LVT 93.5%, RVT 0.1%

Not run on this database: the routed ECO stage, further routing passes, and
the leakage recovery.

Leakage recovery trial
----------------------

The recovery ECO (``make recover``, ``flow/scripts/vt_recover.tcl``) swaps
cells to their RVT twins of the same footprint in batches of 2,000, in order
of slack, and sends a swap back when a pin that it touches falls under 10 ps
of setup or 5 ps of hold slack, when an endpoint under the margin gets worse,
or when a slew or capacitance violation appears. Cells on clock nets keep
their masters. It was tried on run 010's routed database with that run's
extracted parasitics (3 threads, 9.5 minutes)::

    recover: end, RVT 31.0% of 138,272 cells, SLVT 8.6%, setup WNS -125.2 ps, hold WNS -56.3 ps
    recover: 38,410 cells swapped to RVT in 551 s

``signoff run signoff/csid_recovered.toml --only timing,frozen`` on the
result found no endpoint worse in any mode or corner and nothing changed
that the frozen table keeps. TT leakage of the standard cells fell from
286.4 to 266.6 uW. 16,396 of the swaps are TIELO cells that drive nothing,
about one for each scan flop. Where the flow leaves them has not yet been
traced. Without them the RVT share is 21.7%. Those
cells serve no function and are to be removed from the flow before the
recovery is applied to run 012's database, which was not done here.
