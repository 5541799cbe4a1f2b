013 Routed ECO and leakage recovery
===================================

The sign-off run of record of run 012 left five misses that each had one
cause in the layout: a scan input without a buffer, one early port register,
slow clock pins behind a single clock gate, a dead tie cell beside every
scan flop, and the unconverged route. This run mended the first four by the
routed ECO stage (``make eco``, commit c498ed0) on run 012's database,
routed the result again, and applied the leakage recovery to it.

Causes
------

``scan_in[8]`` reached the first flop of the ring clock's chain directly. The
scan inputs are declared in the RTL with no loads, so the flow's port
buffering passed them by, and only the ports whose first flop later needed
hold cells had a buffer in front of it. The ECO puts a BUFx2 at every input
that meets logic directly (one port here), and the scan stitching now places
one at each scan input.

The early port register was the last flop of scan chain 2, a softmax product
register, which drives ``scan_out[2]``. The sign-off counts the registers on
the scan ports as port registers, but the flow's own list left the scan ports
out, so the closure stage never balanced it. The list now takes them in. The
balancing also read the clock arrivals from a timing graph that no query had
brought up to date, so the first attempt added four stages to each of five
registers and left one 45.2 ps late. The timing is now updated after each
stage, and the second attempt added 6 buffers::

    closure: 5 early port registers, 6 buffers, register mean 431.6 ps
    closure: port registers from -20.0 to +32.3 ps about the mean

The slow clock pins were the array's drain registers. Under four clock gates
the tree had left leaf buffers beside the gate, up to 104 um from the
registers that they drive, so those leaves ran their whole length on signal
wires (153 ps of slew at TT). The ECO moves each leaf buffer that stands more
than 30 um from the middle of its registers to that middle, with any dummy
load of the tree, and the long wire moves to the net above it, which a
BUFx12f drives with buffer inputs only::

    eco: leaf driver clkbuf_4_8__f__086753_ of clknet_4_8__leaf__086753_ moved 103.7 um to its registers
    eco: 20 clock leaf drivers moved

The dead tie cells came from the floorplan's tie repair, which gives every
tied scan input a TIELO of its own, and the stitching then takes each input
off it. The ECO removed them, and the stitching now drops each one as it
takes its input::

    eco: 16585 tie cells that drove nothing removed

Hold repair at the routed parasitics then added 520 delay cells for 510
endpoints under the 10 ps margin, and 339 functional loads went back ahead of
the scan hold chains. In all 1,320 cells changed and the wires of 2,164 nets
were taken off.

Routing the ECO
---------------

The router was first run on the routed wires as they stood. Its first pass
took 44 minutes, as long as a full pass, ended with 3.1 million markers and
then crashed in its connectivity check::

    Completing 100% with 3108374 violations.
    Error: checkConnectivity break, net _000000_
    make[2]: *** [/opt/orfs/flow/Makefile:839: run] Error 139

The ECO's route now starts from the guides with every signal wire removed,
which keeps the incremental global route of the changed nets.
Run so, with two passes on 8 threads as in run 012, the first pass took 35
minutes and the second 48 (peak 37.2 GB)::

    [INFO DRT-0199]   Number of violations = 3808.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     77      0     40      0      7      0      1      0
    EOL                  0    296      0     28      0     12      0      1      0      1      0      0
    Metal Spacing       59     95      0    539      0     58      0     21      0      2      0      1
    Recheck             17    484      0    334      0     35      0      0      0      0      0      0
    Short                0    121      2     10      0      4      0      2      0      0      0      0
    eolKeepOut           0   1404      0    102      0     49      0      3      0      3      0      0

============================ ============ ============
Violations                   run 012      run 013
============================ ============ ============
after the first pass         33,183       33,311
after the second pass        3,575        3,808
============================ ============ ============

The ECO's cells route like the rest, and the route is as far from converged
as run 012's. More passes were not run, for the session's time.

Swaps after the route
---------------------

A sign-off run on the routed ECO was stopped once its timing checks had
reported, because they showed three new misses, each from the ECO's hold
repair::

    fail setup/func/SS: -0.067905 ns (at least 0), wld_valid to u_model_loader.u_skid.in_ready$_SDFF_PP0_/D; 7 of 34294 endpoints miss
    fail hold/func/FF: -0.000265 ns (at least 0), u_engine.u_array.drain_data[48]$_DFFE_PP_/QN to u_engine.u_array.drain_data[116]$_DFFE_PP_/SI
    fail slew/func/SS: 2 pins over; worst _098785_/A 0.3526 ns (at most 0.32), hold47744/Y 0.3517 ns (at most 0.32)

The repair had put an RVT HB4 delay cell (154 ps at SS) behind the
``wld_valid`` and ``wld_last`` input buffers while their setup still read
well at global-route parasitics. The same check in that run found port
register skew and clock-pin slew passing, and the port buffer item too.

A new stage (``make eco-swap``, ``flow/scripts/setup_swap.tcl``) mends such
misses by swapping cells to a twin of another Vt with the same footprint, so
no wire moves: delay cells and then the other cells of a failing endpoint's
fan-in to faster twins while every pin keeps 5 ps of hold, cells ahead of a
hold miss to slower twins while setup keeps 10 ps, and the drivers of slew
violations to faster twins. On the routed ECO, with the parasitics of its
finishing stage, it made 11 swaps in under 2 minutes::

    swap: start, setup WNS -65.4 ps, TNS -226.6 ps at SS, hold WNS -0.3 ps at FF and 17.6 ps at SS
    swap: u_model_loader.u_skid.in_ready$_SDFF_PP0_/D now 4.2 ps
    swap: hold at u_engine.u_array.drain_data[116]$_DFFE_PP_/SI from -0.3 to 4.0 ps
    swap: slew at hold47744/Y, driver hold47744 now HB4xp67_ASAP7_75t_SL
    swap: end, setup WNS 4.2 ps, TNS 0.0 ps at SS, hold WNS 0.6 ps at FF and 17.6 ps at SS

The cause lies in the ECO's repair, which reads the changed nets without
parasitics. The margins that the swaps leave are thin, and the repair was
not changed in this run.

Sign-off run
------------

The finishing stage and the views (one corner a session, the LEF cut to the
L, each mode's SDC) followed the swap stage. The sign-off runs of ``csid``
and of the recovered database were first started side by side, and the
machine's 47 GB did not hold both: the kernel ended ``csid``'s run after 20
minutes and the recovered run after 51, each in its rtl proof. Before that,
``csid``'s run had passed lock, size, design, placement, structure, grid,
equiv, bench, coverage, parasitics, corners, slack (setup +1.6 ps at SS),
electrical, macros, crossings and power, and failed LVS with 123 shorts. Its
clocks, routing, DRC, IR and rtl checks did not run. The recovered database
was then signed off alone (``signoff run signoff/csid_recovered.toml
--record -j 10``)::

    PASS  rtl          7 of 7 items passed, 2415 s
    PASS  frozen       14 of 14 items passed
    PASS  slack        36 of 36 items passed, 743 s
    PASS  clocks       16 of 16 items passed, 1268 s
    PASS  electrical   13 of 13 items passed, 736 s
    PASS  ir           2 of 2 items passed, 1341 s
    OPEN  lvs          6 of 7 items passed, 670 s
    OPEN  drc          3 of 9 items passed, 1296 s
    OPEN  routing      4 of 31 items passed, 1967 s
    SIGNOFF OPEN csid_recovered (not signed off): 26 passed; open: routing, drc, lvs; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks on ``csid``'s final database passed and caught
their bad inputs::

    SCAN PASS 2288 bits checked
    scan-shift-fails: caught
    XCHECK PASS
    xcheck-fails: caught
    check_floorplan: 0 failures
    vt_mix: 113607 cells, SLVT 7.3%, LVT 92.2%, RVT 0.5%

================================ ==================== ====================
Figure                           run 012, csid        run 013, recovered
================================ ==================== ====================
setup WNS at SS, routed          +12.7 ps             +1.6 ps
hold WNS at FF, routed           -1.2 ps              +0.6 ps
hold WNS at SS, routed           -5.0 ps              +18.5 ps
port register skew, SS           45.1 ps              31.3 ps
clock-pin slew at TT             153.3 ps, 41 pins    50.4 ps, none over
slew and capacitance             none over            none over
port buffers                     scan_in[8] bare      every port
router violations (sign-off)     2,567                2,812
DRC markers, rules over          26, 5 rules          28, 6 rules
LVS shorts                       111                  123
VSS / VDD static drop            1.62% / 0.94%        1.65% / 0.98%
power at TT (sign-off)           67.1 mW              66.9 mW
cells without taps and fill      129,665              113,607
SLVT / RVT share                 6.4% / 0.1%          6.8% / 31.0%
cell area                        16,802 um2           16,131 um2
================================ ==================== ====================

The frozen check found 34,611 cells resized in place, none added, removed
or moved and no net rerouted. The route's open items are the only ones left,
and they are listed in ``signoff/pending`` for both configurations.

Leakage recovery
----------------

The recovery (``make recover``, 5 threads) ran on the final database after
the swap stage, with its extracted parasitics. Without the dead tie cells
the count is 113,607 cells, and 34,611 of them went to RVT in 18 batches and
7 minutes, with no endpoint worse::

    recover: start, RVT 0.5% of 113,607 cells, SLVT 7.3%, setup WNS 4.2 ps, hold WNS 0.6 ps
    recover: end, RVT 31.0% of 113,607 cells, SLVT 6.8%, setup WNS 4.2 ps, hold WNS 0.6 ps
    recover: 34,611 cells swapped to RVT in 428 s

Its first try, on the database before the swap stage, stopped at its final
check, which read a setup WNS of -1446.9 ps where the paths that it then
reported read -65.4 ps. The worst slack that incremental timing keeps had
gone stale over some 35,000 swaps, and the script now times its end state
afresh. A trial on run 012's final database, stopped once it had swapped,
reached 45.0% with the 16,585 dead tie cells, about 36.9% without them.

``make leakage-report`` read both final databases with their extracted
parasitics and the workload activity of the bench (``test=workload``), taken
from the recovered database's sign-off run, since ``csid``'s run had been
stopped before it wrote its activity. Both runs simulate the same RTL with
the same bench. The standard cells' leakage at TT fell from 231.2 to 200.0
uW (13.5%), while the SRAMs' 1,031 uW from their typical view stand::

    flavor                before  after   change
    SLVT                    88.5    83.2    -5.4
    LVT                    142.7   113.7   -29.0
    RVT                      0.0     3.1    +3.1
    SRAM                  1031.2  1031.2    +0.0
    total                 1262.4  1231.2   -31.3

=========== ======== ========= ======= =====
Power, mW   internal switching leakage total
=========== ======== ========= ======= =====
TT before   41.51    11.46     1.262   54.23
TT after    41.32    11.42     1.231   53.98
SS before   38.78    8.88      2.948   50.61
SS after    38.57    8.85      2.675   50.09
=========== ======== ========= ======= =====

The eight SRAMs hold 84% of the TT leakage, and of the standard cells the
SLVT cells, 6.8% of the count, hold 42%. The largest cuts are in the
configuration registers (-9.4 uW) and the array (-6.7 uW). The leakage by
unit is tabled in the integration notes (section Vt mix and leakage). The
report's total power comes from its own timing sessions, and the sign-off's
power check computes its own figure.
