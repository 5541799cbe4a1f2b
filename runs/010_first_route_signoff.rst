010 First routed database, GDS and full sign-off run
====================================================

The closure stage's database of run 009 (scripts of commit 984489d) was
routed in detail with 8 threads, its passes limited by
``DETAILED_ROUTE_END_ITERATION=1`` on the command line so that a GDS and a
full sign-off run could be reached in the session. The finishing stage, the
GDS, the hand-off views, the project's own checks and the full sign-off run
followed. The ECO stage on the routed database (``make eco``) was not part of
this run.

Detailed routing
----------------

============ ============ ============ ============
Pass         violations   time         memory peak
============ ============ ============ ============
0            66,591       49 min       36.3 GB
1            14,849       77 min       39.5 GB
============ ============ ============ ============

The remaining violations after the second pass, by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    495      0    203      0     10      0      3      0
    EOL                  0    707      0    327      0    340      0     38      0     12      0      1
    Metal Spacing      106    365      0   2613      0    437      0     74      0     13      0      1
    Short                0    737     34    461     12    356      4     44      1     10      1      1
    eolKeepOut           0   3528      0   1074      0   1625      0    168      0     48      0      3

.. image:: 010_routed.png
   :width: 480
   :alt: routed layout of run 010, M1 to M5

The picture (``scripts/gds_picture.py`` on the final GDS, M1 to M5 only)
shows the logic packed into the lower left two thirds of the L by the
placement density of 0.88, with the rest of the core nearly empty. The
violations follow the packing. Counted over 10 um bins of the routed
database (before fill), bins below 60% cell area carry about 20 violations
each and bins of 90% and more about 120, and those 78 bins hold 63% of all
violations:

============== ====== ====================
cell area      bins   violations per bin
============== ====== ====================
50 to 60%      15     20.2
60 to 70%      17     37.1
70 to 80%      41     56.1
80 to 90%      37     41.9
90 to 100%     78     121.3
============== ====== ====================

The router's time and memory are set by the block's size: 115,000 cells
before fill, 1.39 million vias, and 2.6 million M1 and 3.1 million V1
shapes in its region query. A pass over the whole die takes about an hour, so
the route cannot converge in one session as the flow stands.

Finishing stage and GDS
-----------------------

The stock final report stopped with ODB-1111, because it deletes every
obstruction of the block and one of them is the system-reserved obstruction
that the floorplan made over the notch. ``flow/scripts/final_pre.tcl``
(``PRE_FINAL_REPORT_TCL``, commit bf45ce2) skips that obstruction, and the
stage then wrote ``6_final.odb``, the DEF, netlist, SPEF and a GDS of
174 MB (the fakeram has no layout, so its cell is empty). The stage's own
extraction report::

    finish report_tns
    tns max -9155.05
    finish report_wns
    wns max -125.17

``make views`` wrote ``csid.lef``, ``csid_slow.lib`` and ``csid_fast.lib``,
each corner in a session of its own.

The project's own checks on the final database
----------------------------------------------

====================================== =========================================
Check                                  Result on 6_final
====================================== =========================================
``make scan-shift`` (9 chains)         SCAN PASS, 2,262 bits shifted and checked
``make scan-shift-fails``              the corrupted chain is caught
``make xcheck``                        PASS, no control output unknown
``make xcheck-fails``                  the bad input is caught
``make check-floorplan``               0 failures
``make check-floorplan-fails``         8 failures on the bad input, as intended
``make vt-mix``                        138,272 cells, SLVT 8.8%, LVT 88.0%,
                                       RVT 3.2%
``make vt-mix-fails``                  the bad DEF is caught
====================================== =========================================

Full sign-off run
-----------------

``signoff run signoff/csid.toml --record -j 8`` on the final database took
48 minutes and ended::

    SIGNOFF FAIL csid (not signed off): 7 passed; failed: gatesim, equiv, structure, crossings, placement, macros, grid, antenna, power, corners, parasitics, sdc, constrained, exceptions, record; open: rtl, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every check in the first list failed only because its pending row had
nothing left under it (``nothing fails under the pending row: remove the
row``). Those rows were removed, so they now count as passing. The checks
that are still open, with their figures:

=========== ================================================================
Check       Result
=========== ================================================================
slack       setup at SS -125.2 ps, 421 of 33,914 endpoints, TNS -9.16 ns,
            worst from a PE accumulator to ``drain_data[178]``; hold at FF
            -56.3 ps on 273 endpoints (TT -42.8 ps, SS -18.5 ps), worst on
            a configuration register's scan input; the same in ``shift``
clocks      port register ``u_model_loader.u_skid.out_data[43]`` 44.6 ps
            from the mean at SS (at most 44.45); clock-pin slew at TT
            102.9 ps (at most 60) on 46 pins
electrical  slew over the limit on 369 pins at SS (worst 648 ps at a hold
            cell's input, at most 320), on 215 at TT and 270 at FF;
            capacitance on 4 hold cells (27.6 fF, at most 23.04)
ir          VSS 2.25% (15.7 mV at ``u_abank3``, at most 2%); VDD passes
routing     12,893 router violations in 36 rules
drc         13 rules over a stock block's count, mostly M4 and M5 spacing
lvs         836 shorts, from the routing violations
rtl         24 registers proved different from the RTL's next state, 525
            undecided and 2,723 without a partner (under investigation)
=========== ================================================================

Passed: lock, size, design, bench, coverage, mutants (30 of 30 and 18 of 20
control), goals, and with their pending rows removed gatesim, equiv,
structure, crossings, placement, macros, grid, antenna (the kit has no
antenna rules), power (66.9 mW), corners, parasitics, sdc, constrained and
exceptions. The figures were recorded in ``runs/signoff.csv``.

Between the closure stage and the routed database, setup moved from -66.1 to
-125.2 ps and hold at FF from -2.0 to -56.3 ps. The closure stage judged at
placement parasitics, and these figures come from the extracted wires of a
route that has not converged.

What was not run
----------------

The routing was not converged and the ECO stage was not run on this
database, so none of the slack, slew, DRC and LVS figures above are
figures of a clean route.
