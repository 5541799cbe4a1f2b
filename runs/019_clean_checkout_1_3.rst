019 Release 1.3 from a clean checkout
=====================================

``make signoff``, which since commit 84f5ec3 builds and signs off release
1.3 (``make lp-release-signoff``), ran once on a fresh clone of commit
76caf5a with ``build/`` empty, from 16:04:53 to 20:31:37 UTC (exit 0), 4 hours 27 minutes in all.
Commit 76caf5a is run 018's flow with two changes: ``make signoff`` names
release 1.3, and ``make views`` times the Liberty views from a copy of the
final SDC without ``set_driving_cell`` (below). Run 018 had taken its
stages one at a time; this run is the clean-checkout run that the power
recovery's issue asks for.

Verdicts
--------

``csid_lp``, the final database (``signoff/csid_lp.toml``), at 19:51:47,
3 hours 47 minutes after the start::

    SIGNOFF PASS csid_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the recovered database, release 1.3 (``signoff/csid_lp_recovered.toml``,
with the power goals), at 20:23:35::

    SIGNOFF PASS csid_lp_recovered: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The clone has no locked files beside it, so ``lock`` had nothing to compare
there; ``signoff lock`` passes in the working tree. ``csid_lp``'s verdict,
which run 018 lost to the machine's memory, is in this run. Its goals
check passed with the three goals of release 1.3 met::

    pass power_mw: 43.809 (at most 60.431)
    pass workload_energy_nj: 2294 (at most 3164.3)
    pass bench_report_cycles: 7412 (at most 7412)

The project's own checks in ``make signoff`` passed: on ``csid_lp``'s final
database the scan shift through all nine chains (``SCAN PASS 2288 bits
checked``) and its bad-chain case (caught); the four-state reset simulation
of the patched RTL (``XCHECK PASS``) and its bad case (``XCHECK FAIL 63``,
caught); the floorplan check on the ECO's placed database
(``check_floorplan: 0 failures``) and its bad case (8 failures); the Vt mix
of the final database (SLVT 7.9%, RVT 0.9% of 113,433 cells) and of the
recovered one (SLVT 7.4%, RVT 31.0%, at least 30%), and the bad cases of
both bounds. After the run, the scan shift ran by hand on the recovered
database with the same chain list (``make scan-shift`` with
``PLACED_ODB`` set to ``lp_recovered/6_final.odb``, commit 38c89bf's
tree, whose script is 76caf5a's): ``SCAN PASS 2288 bits checked`` in 3.7
minutes. ``make signoff`` does not run it on the recovered database.

Both runs wrote ``runs/signoff.csv``; the committed file's rows for
``csid_lp`` and ``csid_lp_recovered`` are the clone's.

Repeatability
-------------

Every stage gave run 018's figures, and the databases that matter are the
same files: release 1.2's synthesized netlist (``base/1_2_yosys.v``) and
placed database (``base/3_place.odb``), the ECO's placed database
(``lp/3_place.odb``), the swap stage's routed database
(``lp/5_7_setup_swap.odb``), and the final netlist and DEF of ``lp`` have
the same SHA-1 in both runs. The patched RTL's netlist differs only in the
source paths of its attributes, and the SPEF only in its date line.

Stages
------

Wall times from the logs' dates; the figures are at SS for setup and at FF
for hold unless named.

===================================== =========== ===========================================
Stage                                 wall time   figures
===================================== =========== ===========================================
release 1.2's synthesis, scan swap    4.8 min     as runs 016 and 018
and SDC checks
floorplan                             2.4 min
release 1.2's placement and report    14.4 min    as run 016
patched RTL's synthesis (the          5.9 min
reference netlist), SDC checks
ECO placement (16 cells) and report   0.8 min
tree                                  15.0 min
closure stage and tree report         9.0 min     setup +0.1 ps, hold +9.1 ps
global route and its repair           13.7 min    setup -3.2 ps, hold +6.4 ps; no overflow
first route (one pass, 12 threads)    25.4 min
ECO on the first route's wires        4.1 min     routed: setup -15.8 ps, hold -19.1 ps;
                                                  port registers -19.5 to +19.9 ps;
                                                  repaired, the changed nets unextracted:
                                                  setup +10.8 ps, hold +10.0 ps
ECO route (12 threads)                87.8 min    violations 32,612, 3,675, 2,085, 37, 5,
                                                  5 and 0, as in run 018; peak 38.8 GB
extraction and swap stage             3.2 min     setup -5.3 to +10.1 ps, hold +2.4 to
                                                  +5.7 ps; six port registers from up to
                                                  +41.5 to at most +23.3 ps
finishing stage, GDS                  7.3 min
views                                 4.7 min
``csid_lp`` sign-off and own checks   33.7 min    SIGNOFF PASS at 28.6 min
recovered copy (beside the sign-off)              34,176 cells to RVT in 482 s
recovered sign-off, own checks and    34.8 min    SIGNOFF PASS at 26.8 min
leakage report
===================================== =========== ===========================================

Figures
-------

From the two sign-off reports of this run (``report.json``; the rows of
``runs/signoff.csv``), against release 1.2's recovered database in run 016
(commit 7192b95), the reference of the power recovery's goals:

============================== ================== ================== ==================
Figure                         ``csid_lp``        release 1.3,       release 1.2,
                                                  ``lp_recovered``   run 016
============================== ================== ================== ==================
power at TT, workload          44.05 mW           43.81 mW (-34.8%)  67.15 mW
workload energy                2,306.6 nJ         2,294.0 nJ         3,515.9 nJ
                                                  (-34.8%)
  SRAMs (Liberty + allowance)  20.52 mW           20.52 mW           38.09 mW
  clock network                8.98 mW            8.98 mW            9.55 mW
  sequential                   5.25 mW            5.25 mW            8.11 mW
  combinational                9.31 mW            9.07 mW            11.39 mW
  leakage                      1.27 mW            1.24 mW            1.24 mW
report cycles                  7,412              7,412              7,412
setup at SS, func              +10.1 ps           +10.2 ps           +6.5 ps
hold at FF / SS                +5.7 / +17.0 ps    +7.9 / +17.1 ps    +6.7 / +19.5 ps
setup at SS, shift             +278.5 ps          +246.7 ps          +229.3 ps
port registers from the mean   26.3 ps (FF)       26.3 ps (FF)       24.6 ps
clock-pin slew at TT           43.1 ps            43.1 ps            41.1 ps
IR drop                        1.38%              1.37%              1.58%
routing, DRC, LVS              0, clean, clean    0, clean, clean    0, clean, clean
line and branch coverage       99.3%, 97.6%       99.3%, 97.6%       99.3%, 97.6%
mutants                        30 of 30,          30 of 30,          30 of 30,
                               18 of 20           18 of 20           17 of 20
cells                          113,433,           113,433,           114,263,
                               RVT 0.9%,          RVT 31.0%,         RVT 31.0%,
                               SLVT 7.9%          SLVT 7.4%          SLVT 7.0%
standard-cell leakage at TT    240.4 uW           209.1 uW           206.3 uW
============================== ================== ================== ==================

Every figure of ``csid_lp_recovered`` equals run 018's. The SRAM figures
come from the fakeram model's typical view and are estimates: of the
23.34 mW saved against release 1.2, 17.57 mW are the SRAMs' clock-pin
energy in that model, which a real SRAM would charge less of on a cycle
without an access (``runs/018_power_eco.rst`` gives the split by part and
by unit). The leakage report's tables (``make leakage-report``) are those
of run 018: standard cells 240.4 to 209.1 uW at TT with the recovery,
1,271.6 to 1,240.3 uW with the SRAMs' typical view.

Views
-----

``make views`` now times the Liberty views from ``6_views.sdc``, a copy of
the final SDC without its ``set_driving_cell`` lines (commit 76caf5a), since
the timing model counts the clock port's driving cell into every arc. On
run 018's recovered database, before this run, the ring port's
``ring_out_valid`` came from 333.0 to 313.8 ps clock-to-output at SS and
from 186.1 to 179.0 ps at FF. Each corner is still written in a session of
its own. The views are not read by the sign-off command.

Port-skew readings
------------------

``make port-skew-report`` (commit 53d83e7) reads the port registers' clock
arrivals about the mean of all registers at SS and FF with the sign-off
command's own SDC procedures. On run 018's final and recovered databases it
read ``clk`` +24.0 ps at SS (``model_request``) and +26.3 ps at FF (the
formatter's ``in_ready``) over 227 port registers, and ``ring_clk`` -8.1
and +4.2 ps, as that run's sign-off did to 0.1 ps. Read against the swap
stage's own parasitics (``5_6_eco_route.spef`` on ``5_7_setup_swap.odb``)
it gave the same figures. On this run's recovered database, after the run,
it read the same again: ``clk`` +24.0 ps at SS and +26.3 ps at FF, means
416.5 and 251.9 ps, as this run's sign-off did.

The gap that run 018 recorded (the formatter's ``in_ready`` at +37.9 ps in
the first swap stage's session and 45.7 ps in sign-off) was on a database
that was not kept, and its cause stays unexplained. The swap stage's port
step reads SS only; at FF the latest port register was 2.8 ps later than at
SS on this database.

Picture
-------

The final DEF has run 018's SHA-1, so run 018's picture
(``scripts/gds_picture.py`` on ``6_final.gds``, layers M1 to M5) shows this
run's layout too.

.. image:: 018_routed.png
   :width: 480
   :alt: routed layout of release 1.3, M1 to M5

What is open
------------

- Setup (+10.2 ps) and hold (+7.9 ps) rest on the swap stage, and the port
  registers' 26.3 ps on its port step, which reads SS alone.
- The cause of run 018's port-skew gap on a database that was not kept.
- The SRAM share of the saving rests on the fakeram model's power.
- ``make signoff`` runs the scan shift on ``csid_lp``'s final database and
  not on the recovered one, which was shifted by hand after this run.
