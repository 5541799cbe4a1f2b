023 Report order change, release 1.3 from a clean checkout
===========================================================

Cause
-----

The locked testbench's ``order`` run offers a model at an idle point one
cycle ahead of a report. On release 1.3's RTL as signed off in run 019 the
report header transferred at the next edge, and report 3 of the reference
case was answered 0x00 with the old model where Interface of csid, Model and
report order, rule 4, makes the model go first (0x02, since the mixed
model has another group). ``signoff run signoff/csid.toml --only
lock,design,bench`` on release 1.2's RTL, which has the same logic::

    FAIL  bench        14 of 15 items passed, 47 s
            fail run/test=order: BENCH FAIL: 20 errors in test=order, after: ERROR test=order cycle 19529: report header accepted although wld_valid was high in the cycle before; the model goes first

The report port's ready register took the waiting model from
``model_request``, the capture register of ``wld_valid``, so its next state
for edge E+1 came from ``wld_valid`` at edge E-1, one cycle too old.

Fix
---

``eco/report_order.patch`` gives ``csid_report_in`` the model request as
``model_request | wld_valid``. Its only use there is the between-frames
opening of the ready register, whose next state becomes the old one ANDed
with ``port_in_frame_next | ~wld_valid``. ``flow/scripts/eco_report_order.tcl``
builds exactly that on the database of ``eco_power.tcl``, from the D nets of
the ready and in-frame registers, which carry the synchronous reset::

    eco_report_order: 2 cells added, u_report_in.u_skid.in_ready$_SDFF_PP0_ loads eco_u_report_in_ready_next_y

On the patched RTL the bench passed 15 of 15 at 7,412 cycles a report
(``signoff/csid_lp.toml``), and 15 of 15 at 7,413 on release 2.0's RTL in
CI's function group.

Clean-checkout run
------------------

``make signoff`` started on a fresh clone of commit 301eb2b with ``build/``
empty at 17:40:42 UTC, with ``FLOW_CPUS=7-14`` for the stages on eight
threads and the committed 12 threads on cores 0 to 11 for the routes, the
thread counts of run 019. This machine (15 cores of a 2.0 GHz Xeon) took two
to three times run 019's wall time for each stage, three times for the
first route, so the level would take about ten hours end to end. Once the
ECO stage had written its database, the run was stopped as the ECO's route
began, and the rest of ``lp-release-signoff`` went on in the same clone
from that database (``make lp-eco-route``, then ``lp-finish``,
``lp-views``, ``lp-signoff-csid`` with ``lp-recover-build``, and
``lp-signoff-recovered-run``) with ``ROUTE_SNAPSHOTS=1``, so that the
router writes its database after each pass and a stopped route can resume
from the newest (``make lp-eco-route-resume``). Snapshots change what is
written, not what is routed.

===================================== =========== =========== ===========================================
Stage                                 wall time   run 019     figures
===================================== =========== =========== ===========================================
release 1.2's synthesis, scan swap    10.0 min    4.8 min
and SDC checks
floorplan                             4.8 min     2.4 min
release 1.2's placement and report    24.0 min    14.4 min    setup -78.8 ps placed
patched RTL's synthesis, SDC checks   11.3 min    5.9 min
ECO placement (18 cells) and report   2.2 min     0.8 min
tree                                  25.6 min    15.0 min    port registers up to 46.6 ps from the mean
                                                              at SS, as run 018
closure stage and tree report         12.5 min    9.0 min     setup +0.1 ps, hold +9.1 ps, as run 019
global route and its repair           25.6 min    13.7 min    setup -4.2 ps (TNS -17.6 ps), hold +2.9
                                                              ps; no overflow (run 019: -3.2, -23.3,
                                                              +6.4)
first route (one pass, 12 threads)    77.8 min    25.4 min
ECO on the first route's wires        8.0 min     4.1 min     routed: setup +0.1 ps, hold -19.2 ps; port
                                                              registers -18.7 to +19.5 ps; repaired, the
                                                              changed nets unextracted: setup +0.8 ps,
                                                              hold -0.9 ps (run 019: +10.8, +10.0)
ECO route (12 threads)                stopped     87.8 min    pass 1: 32,766 violations in 76 min
                                      in pass 2               (run 019: 32,612); pass 2 at 20% after
                                                              30 min
===================================== =========== =========== ===========================================

From the global route on, the two added cells make the run differ from run
019. The ECO's own reading after repair, +0.8 ps of setup and -0.9 ps of
hold with the changed nets unextracted, leaves more to the swap stage than
run 019's did.

The new path, read in a session of its own (``report_checks`` from
``wld_valid``, whose input delay of 489 ps counts from the register nearest
the mean), at the tree stage with placement parasitics (``4_cts.odb``) and
on the first route with its extracted SPEF (``5_3_fillcell.odb``, before
the ECO):

================================================ ======== ======== ======== ========
Path, slack in ps                                tree, SS tree, FF route,   route,
                                                                   SS       FF
================================================ ======== ======== ======== ========
``wld_valid`` to the ``rpt_ready`` register,     +137.0   +229.8   +178.9   +258.6
setup
the same, hold                                   +44.4    +23.3    +9.4     +1.5
``wld_valid`` to ``model_request``, setup        +153.4   +239.9   +195.8   +269.6
================================================ ======== ======== ======== ========

On the first route the ``rpt_ready`` register's clock arrives 48.9 ps after
the reference register's at FF, which leaves the new path's hold at +1.5 ps
ahead of the ECO's hold repair and the swap stage's 5 ps target.

Release 2.0
-----------

Release 2.0's RTL takes the change through release 1.3's RTL (``make
grade-rtl``), and there synthesis maps it with the rest of the ready
register's logic. On the legalized global placement of CI's layout branch
at 800 ps (commit 3f48acd, no repair, ideal clocks), the path from
``wld_valid`` through an OR4, an AO21, an AO221 and an inverter to the
``rpt_ready`` register has +56.5 ps of setup slack at SS and +179.5 ps at
FF within its 440 ps budget, and hold +169.3 ps at SS and +86.1 ps at FF.

Continuation at commit 29491da
------------------------------

On the next day, in the same clone, ``make lp-eco-route-resume`` loaded
the snapshot with its wires and reported DRT-1231 in its first pass, on
the SI pins of two scan flops in ``u_config`` that the ECO had not
touched::

    [ERROR DRT-1231] Pin u_config.g_codebook\[1\].value\[40\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_config.g_scale\[250\].value\[18\]$_DFF_P_/SI does not have access point

It was stopped there, so a stopped ECO route of ``csid`` is run again
from its start.

The ECO stage read its extraction with ``read_spef`` and no ``-corner``,
which annotates one corner only. Read that way in a session of its own on
the first route (``5_3_fillcell.odb`` with ``5_4_eco_routed.spef``), the
``wld_valid`` net carried 3.5 fF of wire at FF against the extraction's
4.06 fF, and the worst hold at FF read -14.8 ps against -13.3 ps with the
SPEF read for each corner; the slow corner read the same both ways. The
ECO's hold repair at FF had therefore worked on estimated parasitics.
Commit 29491da reads the extraction for each corner. The ECO stage is the
first that this changes, and 29491da changes no file of the stages before
it, so the ECO stage and all after it ran again in the same clone at
29491da from 00:56:31 UTC (``make lp-eco``, then ``lp-finish``,
``lp-views``, ``lp-signoff-csid`` with ``lp-recover-build``, and
``lp-signoff-recovered-run``), on the clean checkout's databases up to the
first route.

===================================== =========== ===========================================
Stage at 29491da                      wall time   figures
===================================== =========== ===========================================
ECO on the first route's wires        9.7 min     routed: setup +0.1 ps, hold -18.1 ps (TNS
                                                  -29.8 ps) at FF, against -19.2 ps (TNS -46.8
                                                  ps) read as before; port registers -18.7
                                                  to +19.5 ps; repaired, the changed nets
                                                  unextracted: setup +0.8 ps, hold +1.7 ps;
                                                  873 cells changed and the wires of 1,333
                                                  nets removed (at 301eb2b: hold -0.9 ps,
                                                  1,555 cells, 2,316 nets)
ECO route (12 threads)                4 h 52 min  violations 33,210, 3,705, 2,282, 45, 5, 5
                                                  and 0 (run 019: 32,612, 3,675, 2,085, 37,
                                                  5, 5, 0); no antenna violation; peak 39.6
                                                  GB
extraction and swap stage             5.4 min     setup from -65.3 ps (TNS -179.3 ps) to
                                                  +13.0 ps, the misses on the model loader's
                                                  port registers; hold at FF from +4.0 to
                                                  +6.2 ps, at SS +16.3 ps; six port
                                                  registers from up to +39.7 to at most +24.3
                                                  ps after the mean; 24 swaps
===================================== =========== ===========================================

The swap stage's reading on its own extraction is what its targets of 10
ps of setup and 5 ps of hold apply to; both are met there.

===================================== =========== ===========================================
Stage at 29491da, continued           wall time   figures
===================================== =========== ===========================================
finishing stage, GDS                  13 min
views                                 8.5 min     each corner's Liberty view in a session of
                                                  its own
``csid_lp`` sign-off and own checks   65 min      SIGNOFF PASS at 55.0 min
recovered copy (beside the sign-off)  42.5 min    34,405 cells to RVT in 1,010 s, then its
                                                  finishing stage, GDS and views
recovered sign-off, scan shift, Vt    66.5 min    SIGNOFF PASS at 47.2 min
mix and leakage report
===================================== =========== ===========================================

The views were written by 06:24:43 UTC, and the process that was to run
the rest stopped with them. The two sign-off runs, the recovery and the
project's own checks were started again from 07:23:33 UTC on the same
clone and its databases, with the targets that ``make signoff`` runs
(``make -j2 lp-signoff-csid lp-recover-build``, then ``make
lp-signoff-recovered-run``).

Verdicts
--------

``csid_lp``, the final database (``signoff/csid_lp.toml``), at 08:18:32
UTC::

    SIGNOFF PASS csid_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the recovered database, release 1.3 to hand off
(``signoff/csid_lp_recovered.toml``, with the power goals), at 09:15:22
UTC::

    SIGNOFF PASS csid_lp_recovered: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

    pass power_mw: 43.793 (at most 60.431)
    pass workload_energy_nj: 2293.1 (at most 3164.3)
    pass bench_report_cycles: 7412 (at most 7412)

As in run 019 the clone has no locked files beside it, so ``lock`` had
nothing to compare there; ``signoff lock`` passes in the working tree.

The project's own checks passed: on ``csid_lp``'s final database the scan
shift through all nine chains (``SCAN PASS 2288 bits checked``) and its
bad-chain case (caught); the four-state reset simulation of the patched RTL
(``XCHECK PASS``) and its bad case (``XCHECK FAIL 63``, caught); the
floorplan check on the ECO's placed database (``check_floorplan: 0
failures``) and its bad case (8 failures); the Vt mix of the final database
(SLVT 7.9%, RVT 0.6% of 113,164 cells) and of the recovered one (SLVT 7.4%,
RVT 31.0%, at least 30%), and the bad cases of both bounds. ``make
signoff`` now also shifts the recovered database: ``SCAN PASS 2288 bits
checked``.

Both runs wrote ``runs/signoff.csv``; the committed file's rows for
``csid_lp`` and ``csid_lp_recovered`` are the clone's.

Figures
-------

From the two sign-off reports (``report.json``), against run 019, release
1.3 without the report order change (commit 76caf5a):

============================== ================== ================== ==================
Figure                         ``csid_lp``        release 1.3,       run 019,
                                                  ``lp_recovered``   ``lp_recovered``
============================== ================== ================== ==================
power at TT, workload          44.04 mW           43.79 mW (-34.8%)  43.81 mW
workload energy                2,305.8 nJ         2,293.1 nJ         2,294.0 nJ
                                                  (-34.8%)
  SRAMs (Liberty + allowance)  20.52 mW           20.52 mW           20.52 mW
  clock network                8.98 mW            8.98 mW            8.98 mW
  sequential                   5.24 mW            5.24 mW            5.25 mW
  combinational                9.29 mW            9.05 mW            9.07 mW
  leakage                      1.27 mW            1.24 mW            1.24 mW
report cycles                  7,412              7,412              7,412
setup at SS, func              +13.0 ps           +12.9 ps           +10.2 ps
hold at FF / SS                +5.5 / +16.3 ps    +5.5 / +19.1 ps    +7.9 / +17.1 ps
setup at SS, shift             +262.0 ps          +241.0 ps          +246.7 ps
port registers from the mean,  24.4 / 25.1 ps     24.4 / 25.1 ps     24.0 / 26.3 ps
SS / FF
mean ``clk`` arrival, SS / FF  417.7 / 252.5 ps   417.7 / 252.5 ps   416.5 / 251.9 ps
clock-pin slew at TT           42.4 ps            42.4 ps            43.1 ps
worst slew at SS               309.1 of 320 ps    311.0 of 320 ps    314.1 of 320 ps
IR drop, VSS / VDD             1.38% / 1.25%      1.37% / 1.25%      1.37% / 1.24%
routing, DRC, LVS              0, clean, clean    0, clean, clean    0, clean, clean
line and branch coverage       99.3%, 97.6%       99.3%, 97.6%       99.3%, 97.6%
mutants                        30 of 30,          30 of 30,          30 of 30,
                               18 of 20           18 of 20           18 of 20
patched RTL's synthesis        102,984 cells      102,984 cells      102,244 cells
cells                          113,164,           113,164,           113,433,
                               RVT 0.6%,          RVT 31.0%,         RVT 31.0%,
                               SLVT 7.9%          SLVT 7.4%          SLVT 7.4%
standard-cell leakage at TT    240.4 uW           208.7 uW           209.1 uW
============================== ================== ================== ==================

The power and energy saving against release 1.2's recovered database of
run 016 (67.15 mW, 3,515.9 nJ) is 34.8%, as in run 019. Of the 23.36 mW
saved, 17.57 mW are the SRAMs' clock-pin energy in the fakeram model's
typical view, an estimate, as that record says. ``make leakage-report``
read the standard cells' leakage at TT as 240.4 uW before the recovery and
208.7 uW after it (97.7 to 92.3 uW SLVT, 142.7 to 113.3 uW LVT, 0 to 3.1
uW RVT), 1,271.6 to 1,239.9 uW with the SRAMs' typical view.

Worst paths
-----------

The slack items of ``csid_lp_recovered``'s sign-off in the functional mode
(``report.json``), worst slack and path at each corner::

    setup/func/SS        +12.9 ps  u_engine.u_requant.g_lane[0].u_lane.sum_shift[1] to .result[8]
    output_setup/func/SS +164.1 ps u_model_loader.u_skid.in_ready to wld_ready
    hold/func/SS         +19.1 ps  u_engine.u_sequencer.destination_word_offset[1] to record_pushed/SI
    output_hold/func/SS  +88.7 ps  u_formatter.u_output.out_data[49] to eig_data[49]
    setup/func/TT        +113.6 ps wld_valid to u_model_loader.u_skid.in_ready
    hold/func/TT         +13.0 ps  wld_last to u_model_loader.u_skid.out_data[64]
    setup/func/FF        +167.5 ps wld_valid to u_model_loader.u_skid.in_ready
    hold/func/FF         +5.5 ps   wld_last to u_model_loader.u_skid.out_data[64]
    output_hold/func/FF  +48.1 ps  u_formatter.u_output.out_data[49] to eig_data[49]

Views
-----

``make lp-views`` and, for the recovered copy, ``make lp-recover-views``
wrote each corner's Liberty view in a session of its own. On the recovered
database's views the ring port's ``ring_out_valid`` clock-to-output, the
first entry of its first delay table, reads 315.0 ps in ``csid_slow.lib``
(0.63 V, 100 C) and 179.5 ps in ``csid_fast.lib`` (0.77 V, 0 C), so the
fast view carries the fast corner's delays. The views are not read by the sign-off command.

Hold at FF in the flow and in sign-off
--------------------------------------

The worst hold at FF in both sign-off runs is the input path from
``wld_last`` to the model loader's skid register
``u_model_loader.u_skid.out_data[64]``: +5.5 ps. The swap stage read the
worst hold at FF as +6.2 ps, and the recovery +6.1 ps, with the same SDC.
The sign-off's own extraction equals ``6_final.spef`` but for its date
line. Read again on ``6_final.odb`` with that SPEF in a session of its own
with both corners loaded, as the swap stage reads, the path has +6.1 ps:
its arrival is the sign-off's plus 0.7 ps and its required time the same,
since the input delay counts from a different reference register.
``at_mean_arrival`` of the sign-off command's SDC procedures takes the
register nearest the mean at every corner of the session. With SS and FF loaded it took
``u_config.g_scale[78].value[20]`` (234.0 ps at FF); sign-off's session
of FF alone took ``u_formatter.buffer_high[2][26]`` (233.4 ps). So the
flow's two-corner reading of an input path's hold can differ from
sign-off's by the spread of the registers near the mean, here 0.6 ps
optimistic; the swap stage's 5 ps hold target covered it on this database.

Picture
-------

The final stage's GDS at 29491da (``scripts/gds_picture.py`` on
``6_final.gds`` of ``csid_lp``, layers M1 to M5); the recovery swaps cells
within their footprints, so the recovered database's wires are the same:

.. image:: 023_routed.png
   :width: 480
   :alt: routed layout of release 1.3 with the report order change, M1 to M5, run 023

What is open
------------

- Setup (+12.9 ps) and hold (+5.5 ps at FF) rest on the swap stage, as in
  run 019; the ECO's own hold repair left +1.7 ps with the changed nets
  unextracted.
- The flow's hold reading of input paths differs from sign-off's by the
  choice of the reference register (above).
- The run's stages ran over two days in one clone, from a clean checkout
  of 301eb2b up to the first route and at 29491da from the ECO stage on;
  ``make signoff`` has not run from start to end on one commit since run
  019. On this machine it would take about eleven hours.
- The SRAM share of the power saving rests on the fakeram model's power.
