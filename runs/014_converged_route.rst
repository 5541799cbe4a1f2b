014 Converged route
===================

Runs 011 to 013 each stopped the detailed route after its second pass, for
the session's time, and left 6,307, 3,575 and 3,808 violations. This run
routed run 013's ECO database (``5_4_eco_edit.odb``, commit c498ed0's ECO
stage on run 012's database) again from the guides, with the router left
to its own end of iterations, on 12 threads.

Detailed route
--------------

``flow/scripts/eco_route.tcl`` removed the wires of 108,742 nets and ran
``detailed_route`` without ``-droute_end_iter``. The first two passes gave
the same counts as run 013's on 8 threads, in 29 and 40 minutes in place of
35 and 48. The third pass is the router's last that rips up every net in a
tile, and the passes after it rip up only the nets near a marker, which is
why they took minutes::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 33311.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 3808.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 2192.
    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0195] Start 4th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0195] Start 5th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 20:32:10, elapsed time = 01:51:00, memory = 33216.52 (MB), peak = 38949.34 (MB)
    [INFO ANT-0002] Found 0 net violations.

===================== ========== ============ ===========
Pass                  violations elapsed      peak memory
===================== ========== ============ ===========
1 (rip up all)        33,311     29.3 min     36.2 GB
2 (rip up all)        3,808      40.0 min     38.9 GB
3 (rip up all)        2,192      25.5 min     38.9 GB
4 (near markers)      33         10.8 min
5, 6 (guide tiles)    7, 7       1.0 min
7 (stubborn tiles)    0          4.3 min
===================== ========== ============ ===========

The three earlier attempts did not miss on the placement or the route's
settings, but on the number of passes: two passes were all that fitted a
session beside the sign-off runs, and the second never ends near zero at
this size. The route's wirelength is 717,983 um, with 1,159,950 vias.
The flow now pins the ECO's route to 12 threads (``ROUTE_CPUS``,
``ROUTE_CORES`` in ``flow/flow.mk``), and its first route, whose wires only
serve the ECO's extraction, to two passes.

Extraction re-encodes the wires
-------------------------------

The swap stage first extracted the routed database in its own session and
then wrote the database back. The sign-off run of that result (stopped
after its DRC and LVS checks) read 23 wire pieces of the database missing
from the GDS, and 33,056 V1 end-cap misses, 2,108 M3 and 305 M2
corner-spacing misses in the DRC windows, none of which stock blocks
have::

    fail gds/wires: 23 wires, vias or pins of the database are missing from the GDS: on M2 at 262.194 5.283 um, ...
    fail rule/V1.M2.EN.2: 33056 of 'enclosure of V1 by M2 on one side : 5nm' at (57.68, 121.55) in csid, ...

The DEF of the routed database holds the router's patches, such as
``NEW M2 ( 57681 121545 ) RECT ( -23 -9 0 9 )`` beside a V1 and V2 stack,
and the DEF written after the swap stage had none: the net was one path
``( 57681 121545 ) VIA12 VIA23 ( * 121548 )``, and its V1 kept only the
via's own 5 nm end caps, which the deck's rule does not count. The
extraction had re-encoded every wire of the database as it ran (the DEF
shrank from 133 to 73 MB), dropping the patches and leaving 3 nm stubs
with no extension that KLayout's DEF reader joins into the path before
them (``Joining path ... because of short-edged begin or end segments``, 23
times), which cut 6 nm of M2 from each. Run 013's swap stage had read the
finishing stage's SPEF, so its database kept the router's wires.

The swap stage and the recovery now read a SPEF that a session of its own
extracts (``flow/scripts/extract_spef.tcl``, which writes no database), and
both stop with an error when none is given. The ECO stage still extracts in
the session that writes its database, and the ECO's route removes those
wires before it routes.

Swaps after the route
---------------------

On the new route the swap stage met the same misses as in run 013, the
model loader's registers behind the ECO's RVT delay cells on the
``wld_valid`` input path, and mended them with nine swaps::

    swap: start, setup WNS -62.4 ps, TNS -216.3 ps at SS, hold WNS 0.6 ps at FF and 18.2 ps at SS
    swap: u_model_loader.u_skid.in_ready$_SDFF_PP0_/D now 1.7 ps
    swap: slew at hold47744/Y, driver hold47744 now HB4xp67_ASAP7_75t_SL
    swap: end, setup WNS 1.7 ps, TNS 0.0 ps at SS, hold WNS 0.6 ps at FF and 18.2 ps at SS
    swap: 9 swaps

The finishing stage then streamed the GDS without a joined path.

First sign-off run
------------------

With the database of that swap stage, ``signoff run signoff/csid.toml
--record -j 10`` (34 minutes) passed every check that judges the design. It
failed only because the pending rows of routing, DRC and LVS had nothing
left under them, which the command asks to remove::

    FAIL  lvs          7 of 8 items passed, 314 s
            fail pending/*: nothing fails under the pending row csid:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 1051 s
    FAIL  routing      6 of 7 items passed, 1359 s
    PASS  slack        36 of 36 items passed, 621 s
    PASS  rtl          7 of 7 items passed, 2020 s
    SIGNOFF FAIL csid (not signed off): 25 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rows were removed, and ``signoff/pending`` is now empty. That run read
setup +0.1 ps at SS and hold +0.6 ps at FF, where the swap stage's own
timing had read +1.7 and +0.6 ps. The recovered database's sign-off, started
after it on the same wires, had passed 27 checks, the frozen table, LVS,
DRC and routing among them, and was in its rtl proof when it was stopped
for the change below.

Margin
------

The swap stage had mended only the endpoints under zero. It now mends those
under 10 ps of setup and 5 ps of hold (``SWAP_SETUP_TARGET``,
``SWAP_HOLD_TARGET`` in ``flow/flow.mk``), and a hold swap is taken back when
any endpoint falls under the smaller of that target and the worst setup
slack that the setup swaps left. On the same route and SPEF it made 25
swaps::

    swap: u_model_loader.u_skid.in_ready$_SDFF_PP0_/D now 10.4 ps
    swap: hold at u_engine.u_writer.drain_scales[6][11]$_DFFE_PP_/D from 0.6 to 4.7 ps
    swap: hold at u_wbank0.read_done$_DFF_P_/D from 2.4 to 7.6 ps
    swap: end, setup WNS 10.4 ps, TNS 0.0 ps at SS, hold WNS 4.7 ps at FF and 18.2 ps at SS
    swap: 25 swaps

The finishing stage, the views, both sign-off runs and the recovery were
then run again from this database.

Sign-off runs
-------------

The finishing stage streamed the GDS without a joined path. ``csid``'s
sign-off (``signoff run signoff/csid.toml --record -j 10``, 37 minutes)
passed::

    PASS  lvs          7 of 7 items passed, 608 s
    PASS  slack        36 of 36 items passed, 672 s
    PASS  ir           2 of 2 items passed, 989 s
    PASS  clocks       16 of 16 items passed, 1112 s
    PASS  drc          3 of 3 items passed, 1138 s
    PASS  routing      6 of 6 items passed, 1563 s
    PASS  rtl          7 of 7 items passed, 2191 s
    SIGNOFF PASS csid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on its final database passed and caught their bad
inputs::

    SCAN PASS 2288 bits checked
    scan-shift-fails: caught
    XCHECK PASS
    xcheck-fails: caught
    check_floorplan: 0 failures
    vt_mix: 113607 cells in build/flow/results/asap7/csid/base/6_final.odb
      SLVT     8304    7.3%
      LVT    104684   92.1%
      RVT       619    0.5%

The recovery (``make recover``, 5 threads) swapped 34,600 cells to RVT in
450 s. It let the worst setup endpoint go from 10.4 to 10.2 ps, which stays
above its 10 ps margin::

    recover: end, RVT 31.0% of 113,607 cells, SLVT 6.8%, setup WNS 10.2 ps, hold WNS 4.7 ps
    recover: 34,600 cells swapped to RVT in 450 s

Its sign-off (``signoff run signoff/csid_recovered.toml --record -j 14``,
34 minutes) passed, its frozen table with no change to logic, pins,
outline, placement, clock tree or any metal layer::

    PASS  frozen       14 of 14 items passed, 348 s
    PASS  lvs          7 of 7 items passed, 436 s
    PASS  drc          3 of 3 items passed, 999 s
    PASS  routing      6 of 6 items passed, 1482 s
    PASS  rtl          7 of 7 items passed, 2034 s
    SIGNOFF PASS csid_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    vt_mix: 113607 cells in build/flow/results/asap7/csid/recovered/6_final.odb
      SLVT     7729    6.8%
      LVT     70659   62.2%
      RVT     35219   31.0%
    vt_mix: RVT 0.0% is below 30%        (the bad input of recover-vt-mix-fails)

================================ ==================== ==================== ====================
Figure                           run 013, recovered   run 014, ``csid``    run 014, recovered
================================ ==================== ==================== ====================
setup WNS at SS, routed          +1.6 ps              +8.8 ps              +8.6 ps
hold WNS at FF, routed           +0.6 ps              +4.7 ps              +4.7 ps
hold WNS at SS, routed           +18.5 ps             +18.2 ps             +18.1 ps
port register skew, SS           31.3 ps              31.5 ps              31.5 ps
clock-pin slew at TT             50.4 ps              51.2 ps              51.2 ps
router violations (sign-off)     2,812                0                    0
DRC rules beyond stock blocks    6 (28 markers)       none                 none
LVS                              123 shorts           clean                clean
VSS / VDD static drop            1.65% / 0.98%        1.66% / 0.98%        1.65% / 0.98%
power at TT (sign-off)           66.9 mW              67.1 mW              66.9 mW
SLVT / RVT share                 6.8% / 31.0%         7.3% / 0.5%          6.8% / 31.0%
verdict                          SIGNOFF OPEN         SIGNOFF PASS         SIGNOFF PASS
================================ ==================== ==================== ====================

Leakage
-------

``make leakage-report`` read both final databases with their extracted
parasitics and the workload activity of ``csid``'s sign-off run. The
standard cells' leakage at TT fell from 231.3 to 200.0 uW (13.5%); the
SRAMs' 1,031.2 uW come from their typical view::

    flavor                before  after   change
    SLVT                    88.6    83.2    -5.4
    LVT                    142.7   113.7   -29.0
    RVT                      0.0     3.1    +3.1
    SRAM                  1031.2  1031.2    +0.0
    total                 1262.5  1231.2   -31.3

Total power from the same activity is 54.23 mW before and 53.97 mW after at
TT, and 50.61 and 50.09 mW at SS. The leakage by unit is tabled in the
integration notes (section Vt mix and leakage).

.. image:: 014_recovered.png
   :width: 480
   :alt: routed layout of the recovered database of run 014, M1 to M5

The picture (``scripts/gds_picture.py`` on the recovered GDS, M1 to M5
only) shows the routed L.

Not done in this run
--------------------

- ``make signoff`` from a clean checkout: run 014 took its stages one at a
  time from run 013's ECO database, whose own stages came from run 012's
  placement, tree and global route.
- A detailed route that a stop leaves as a database: the router writes its
  result only at the end, and a stopped route is started again from the
  guides.
- The CI aim of 20 minutes: ``.ci/run`` took 33 minutes on its last landing.
