Integration notes
=================

The baseband holds four instances of ``csid``, one for each carrier. Each
instance is a flat ASAP7 hard block with eight fakeram_256x64 SRAMs, timed at
889 ps at SS (0.63 V, 100 C) with hold also checked at FF. The database to be
handed off is release 1.3, the leakage-recovered database of flow variant
``lp``, with the report order change (``eco/report_order.patch``). The
measured figures on this page come from run 023 unless another run is
named: ``make signoff``'s targets built it from a clean checkout there (of
commit 301eb2b up to the first route, and at commit 29491da from the ECO
stage on), and the sign-off command passed both its final database
(``SIGNOFF PASS csid_lp``) and its recovered one (``SIGNOFF PASS
csid_lp_recovered``). The change adds two cells ahead of one register and
leaves the pins, outline, bumps and port budgets as they are. The recovered
database draws 43.79 mW and 2,293.1 nJ on the workload at TT, against
67.15 mW and 3,515.9 nJ for release 1.2. 17.57 mW of the saving are the
SRAMs' clock-pin energy in the fakeram model, an estimate
(runs/018_power_eco.rst). Run 019 built release 1.3 without the report
order change, whose RTL fails the locked testbench's order run. Release
1.2, the recovered database of run 016, stays buildable with ``make
signoff-1.2``, and its RTL does not have the report order change. The
ports, frames, registers and reset behaviour are specified in Interface of
csid.

Outline and pins
----------------

The block is an L, a 1.6:1 rectangle with its northeast quarter removed for
the SRAM stack of the precoder. The outline was fixed at RTL freeze
(Purus-CSID plan, section Floorplan).

=================== ======================================================
Item                Value
=================== ======================================================
bounding box        289.440 x 180.900 um, origin at the lower left corner
notch               144.720 x 90.450 um, from (144.720, 90.450) to the
                    northeast corner
die area            52,359.7 um2
core margin         2.16 um
=================== ======================================================

The LEF written by ``make views`` gives the bounding box as the size of the
macro. The abstract writer obstructs the whole box on every layer, so
``make views`` cuts each obstruction to the two rectangles of the L
(``scripts/lef_outline.py``, from the DIEAREA of the final DEF), and the
notch is free in the LEF as in the GDS.

Signal pins are fixed on the die edge, on M4 along the west edge and the west
side of the notch, and on M5 along the south edge and the south side of the
notch. The north and east edges carry no pins. The floorplan script computes
the positions from the outline, and the leakage recovery keeps them. The
table gives the pin centres of run 012, which runs 013 to 019 keep, in um from the
lower left corner.

===================== ===== ================================================ =====================
Edge                  Layer Ports, in order along the edge                   Centres
===================== ===== ================================================ =====================
west, upper quarter   M4    ``rpt_data[0]`` (top) to ``rpt_data[63]``,       y 137.772 to 178.428
                            ``rpt_last``, ``rpt_ready``, ``rpt_valid``
west, lower half      M4    ``wld_data[0]`` (top) to ``wld_data[63]``,       y 2.796 to 87.660
                            ``wld_last``, ``wld_ready``, ``wld_valid``
notch, west side      M4    ``eig_data[0]`` (bottom) to ``eig_data[31]``,    y 138.060 to 178.140
(x 144.720)                 ``eig_last``, ``eig_ready``, ``eig_valid``
notch, south side     M5    ``eig_data[32]`` (west) to ``eig_data[63]``      x 147.468 to 184.140
(y 90.450)
south, west half      M5    ``scan_en``, ``scan_in[0]`` to ``scan_in[8]``,   x 14.988 to 121.884
                            ``scan_out[0]`` to ``scan_out[8]``,
                            ``test_mode``
south, near centre    M5    ``clk``, ``rst_n``                               x 133.740, 135.708
south, east half      M5    ``ring_clk``, ``ring_in_data[0]`` to             x 167.340 to 266.844
                            ``ring_in_data[7]``, ``ring_in_valid``,
                            ``ring_out_data[0]`` to ``ring_out_data[7]``,
                            ``ring_out_valid``, ``ring_rst_n``
===================== ===== ================================================ =====================

Signals use M1 to M7. M8 and M9 carry only the supply straps described under
Power.

Clocks and port timing
----------------------

``clk`` drives the whole datapath. ``ring_clk`` drives the ring framing, the
ring delay line and the ring side of the two FIFOs to the core. The crossings
between the two clocks lie inside the block (Gray-coded FIFO pointers and
two-stage synchronizers), and the chip needs no phase relation between the
clocks in functional operation.

=========== ========== =====================================================
Clock       Period     Use
=========== ========== =====================================================
clk         889 ps     core clock, functional mode
ring_clk    4 ns       configuration ring, asynchronous to ``clk``
both        10 ns      scan shift, the two clocks in phase
=========== ========== =====================================================

Both clocks are timed with 27 ps of setup and 8 ps of hold uncertainty and 5%
on-chip variation on cells and wires. The SRAMs have a typical-only Liberty
view and are derated by 10% instead.

The budgets below are delays outside the block. They count from the mean
arrival of the named clock at the registers of the block, at both corners,
and the minimum delay outside is zero. Each input is taken as driven by a
BUFx4_ASAP7_75t_R and each output as loaded with 4 fF.

====================================== ========== ========== =================================
Ports                                  Clock      Budget     Neighbour
====================================== ========== ========== =================================
``rpt_valid``, ``rpt_data``,           clk        356 ps     uplink control decoder, adjacent
``rpt_last`` in, ``rpt_ready`` out
``wld_valid``, ``wld_data``,           clk        489 ps     model store, across the die
``wld_last`` in, ``wld_ready`` out
``eig_valid``, ``eig_data``,           clk        311 ps     precoder, in the notch
``eig_last`` out, ``eig_ready`` in
``ring_in_*`` in, ``ring_out_*`` out   ring_clk   1.8 ns     previous and next instance
``scan_in[7:0]``, ``scan_out[7:0]``    clk        266.7 ps   30% of 889 ps
``scan_in[8]``, ``scan_out[8]``        ring_clk   1.2 ns     30% of 4 ns
all ports, shift mode                  as below   3 ns       30% of 10 ns
====================================== ========== ========== =================================

In the shift mode the report, model, eigenvector and core scan ports count
from ``clk``, and the ring ports and ``scan_in[8]`` and ``scan_out[8]`` from
``ring_clk``. ``scan_en`` and ``test_mode`` are static. They are held low in
functional operation and high during shift, and sign-off times each mode with
them set to those values. ``rst_n`` and ``ring_rst_n`` are asynchronous and
have no budget outside. Inside, each is bounded at 889 ps from its pin to the
registers that it reaches.

Three inputs reach logic beyond a capture register. ``eig_ready`` drives
the load enable of the 66 output registers directly, and its budget binds.
``rpt_valid`` and ``wld_valid``, each with its port's ready register, open
the clock gate of that port's skid register. ``wld_valid`` also closes
the report port: through an inverter and an OA21 it reaches the next state of
the ``rpt_ready`` register, so a model offered in one cycle keeps the report
port closed in the next. The eigenvector outputs are driven straight from
registers.

Sign-off holds each register on a port path within 44.45 ps (5% of the
period) of the mean clock arrival at each corner. A budget counted from the
mean is therefore off by at most that much at any port register.

Resets
------

Both resets are active low and asynchronous at the pins. Each is taken
through a two-stage synchronizer in each clock domain that it resets, and the
registers reset synchronously, so both clocks must run while a reset is
asserted. The minimum lengths cover the synchronizer stages, one port stage
and the copy of the reset that is synchronized into the other clock.

=========== ============================================== ===========================================
Reset       Clears                                         Minimum length, both clocks running
=========== ============================================== ===========================================
rst_n       the core, its registers, the open frames on    18 ``clk`` cycles and 4 ``ring_clk`` cycles
            the three streams, both sides of the ring
            FIFOs
ring_rst_n  the ring framing and delay line, both sides    4 ``ring_clk`` cycles
            of the ring FIFOs
=========== ============================================== ===========================================

The core keeps running through a ring reset. A core reset abandons the open
frames on ``rpt_``, ``wld_`` and ``eig_``. The uplink control decoder, the
model store and the precoder must reset their frame state on the same reset
and start again with a header beat. What the ports show during and after each
reset is specified in Interface of csid, section Resets.

Configuration ring
------------------

The ring carries 8-bit data with a valid on ``ring_clk`` (250 MHz) from
instance to instance through the baseband. ``ring_out_valid`` and
``ring_out_data`` of one instance connect to ``ring_in_valid`` and
``ring_in_data`` of the next, and ``ring_clk`` is shared along the ring. Ring
inputs are captured in registers and ring outputs are driven from registers.
The link between two neighbours is therefore one register-to-register path on
``ring_clk``, which is timed at chip level on the Liberty models.

Each instance forwards each byte 16 ``ring_clk`` cycles after it arrived. An
instance executes a frame that arrives with hop count 0 and decrements the
hop count of the others by one. A frame sent with hop count n is therefore
executed by the instance n places down the ring, counting the first as place
0. Frames, commands and registers are specified in Interface of csid, section
Configuration ring.

Power
-----

The block has one supply pair, VDD and VSS. The grid has M1 and M2 rails
along the rows and straps on M5, M6 and M7. The block also draws the chip
grid over its area, matched to the bump pattern of the chip:

* M8: horizontal straps 1.9 um wide, VDD and VSS alternating, on a 6.25 um
  pitch for each net.
* M9: vertical straps 1.9 um wide, four of each net under each column of its
  bumps at 2 and 6 um either side of the bump centre, repeated every 50 um.

The supply pins of the LEF carry these M8 and M9 straps. Bumps stand on a
50 um pitch in both directions and land as 16 um pads on the M9 straps.

====== ========================================= ==================
Supply Bump centres, um from the block origin    Bumps over the L
====== ========================================= ==================
VDD    (12.5 + 50i, 12.5 + 50j)                  18
VSS    (37.5 + 50i, 37.5 + 50j)                  9
====== ========================================= ==================

Only bumps whose pad lies wholly over the L belong to the block, which leaves
VSS with half as many as VDD. The strap positions assume that the block is
placed unrotated with its origin on the 50 um bump grid of the chip.
``make bumps`` writes the source points of the IR analysis, four along each
strap under each pad, from the floorplan database to
``signoff/csid_bumps.toml``.

The specification limits the static drop to 2% of the supply on each rail,
with each SRAM taken at 1.6 mW. Sign-off computes the drop at the power of the
sustained workload of the testbench. The analysis is fed at the bump pads and
includes the M9 and M8 straps. The 2% is thus the share of the block from the pads down to the
cells. The drop in the bumps, the package and the supply outside the die is
not in this analysis and adds to it at chip level. The measured drop of each
rail is given under Measured results.

Vt mix and leakage
------------------

Synthesis maps to LVT and SLVT cells, and SLVT must stay at 35% of the cells
or less at each stage. Leakage recovery (``make recover``) then swaps cells
of a copy of the final database to the RVT cells of the same footprint, in
order of slack, until 31% of the cells are RVT. A swap is taken back when a
pin that it touches falls under 10 ps of setup or 5 ps of hold slack, when an
endpoint under that margin gets worse, or when a slew or capacitance
violation appears. Cells on clock nets keep their masters. Placement, pins,
outline and wires are unchanged, and the sign-off of the recovered database
checks this against its frozen table. The specification requires at least
30% RVT after recovery with every timing target still met.

``make leakage-report`` gives the Vt mix, the leakage at TT by flavour and by
unit, and the total power at TT and SS, before and after recovery, from the
workload activity of the bench (``test=workload``). For release 1.3 it
writes ``build/flow/reports/asap7/csid/lp_recovered/leakage/leakage.rst``.
On run 023 the recovery took 34,405 of 113,164 cells to RVT, and the
standard cells' leakage at TT fell from 240.4 to 208.7 uW (run 019, without
the report order change: 34,176 of 113,433 cells, 240.4 to 209.1 uW).
The SRAMs' leakage comes from their typical view alone and is an estimate.

================= ======= ======= ======= ======= ======== ========
Flavor            Cells   Share   Cells   Share   TT uW    TT uW
                  before  before  after   after   before   after
================= ======= ======= ======= ======= ======== ========
SLVT              8,972   7.9%    8,386   7.4%    97.7     92.3
LVT               103,516 91.5%   69,697  61.6%   142.7    113.3
RVT               676     0.6%    35,081  31.0%   0.0      3.1
SRAM (8)                                          1,031.2  1,031.2
total             113,164         113,164         1,271.6  1,239.9
================= ======= ======= ======= ======= ======== ========

==================== ====== ========== ========= ======== ========
Unit                 Cells  RVT before RVT after TT uW    TT uW
                                                 before   after
==================== ====== ========== ========= ======== ========
u_engine.u_requant   27,626 0.2%       10.7%     69.7     66.8
u_config             26,449 0.2%       50.3%     40.8     30.6
u_engine.u_array     20,218 0.5%       30.9%     36.9     30.5
u_engine.u_softmax   13,393 0.1%       23.0%     33.9     30.8
clock tree           3,861  1.3%       1.3%      26.5     26.5
u_formatter          4,691  1.0%       49.3%     7.6      5.5
u_engine.u_writer    2,206  0.8%       44.7%     3.6      2.6
u_engine.u_router    2,867  0.3%       12.5%     3.1      2.9
u_ring               1,479  0.7%       66.2%     2.7      1.5
u_engine.u_sequencer 1,341  1.0%       56.2%     2.6      1.5
u_report_in          1,154  2.3%       64.4%     2.0      1.3
SRAM banks, others   7,879                       1,042.5  1,039.6
==================== ====== ========== ========= ======== ========

Total power from the same activity, the SRAMs by their Liberty view alone
and without the specification's 1.6 mW a macro, was 31.16 mW before and
30.92 mW after at TT, and 28.68 and 28.13 mW at SS. Release 1.2's tables
are in ``runs/016_clean_checkout_pass.rst``.

Scan test
---------

Scan is full. After synthesis the flops are swapped to scan flops (SDFH),
and after global placement they are stitched by position into nine chains:
eight of nearly equal length on ``clk`` and one on ``ring_clk``. The second
stage of a synchronizer always follows its first stage on a chain.
``test_mode`` bypasses the reset synchronizers, which lets the resets reach
the registers directly, and holds the SRAM enables low. ``scan_en`` selects
the shift path and opens the clock gates. The block has no memory test
logic.

The stitching writes the chain list
``build/flow/results/asap7/csid/base/scan_chains.txt``, which release 1.3's
ECO copies to ``lp/``, one line for each
flop with its chain, its position (0 next to ``scan_in``) and its instance
name. The lengths follow the placement and must be read from the list of the
build that is handed off. The recovery keeps the logic, and the list of the
base build holds for the recovered database. The chains of run 016, whose
lengths are those of runs 012 to 015 and which release 1.3 keeps, are:

===== ========== ====== ===========================
Chain Clock      Flops  ``scan_out`` to ``scan_in``
===== ========== ====== ===========================
0     clk        2,033  inverted
1     clk        2,033  inverted
2     clk        2,032  not inverted
3     clk        2,033  inverted
4     clk        2,033  inverted
5     clk        2,032  not inverted
6     clk        2,033  inverted
7     clk        2,032  not inverted
8     ring_clk   324    not inverted
===== ========== ====== ===========================

The ASAP7 scan flop SDFH has only an inverting output (QN), and each stage
takes its scan input from the QN of the stage before. Each stage therefore
inverts the shifted bit. A bit leaves a chain of N flops after N rising edges,
inverted N times, which means that chains of odd length invert and chains of
even length do not. The flop at position p holds the bit inverted p times.

A shift uses these settings:

==================== ======================================================
Port                 During shift
==================== ======================================================
``test_mode``        high
``scan_en``          high
``rst_n``,           high (not asserted)
``ring_rst_n``
``clk``,             10 ns (100 MHz), in phase
``ring_clk``
``scan_in[8:0]``     one bit per rising edge, within the 3 ns budget
==================== ======================================================

A full load takes as many edges as the longest chain has flops (2,033 in run
012), and chain 8 shifts on ``ring_clk`` alongside the others.
``make scan-shift`` simulates these settings on a placed or routed database
and checks each bit, with its inversion, at ``scan_out``. Shift is the only
test mode that is timed. Capture with ``test_mode`` high and ``scan_en`` low
was not timed as a separate mode.

Every scan input meets a buffer first. The stitching script places a
BUFx2_ASAP7_75t_L at each scan input, and on the database of runs 013 and
014, which was placed before that change, the routed ECO put one at
``scan_in[8]``.

Views and rebuilding
--------------------

No view is committed. Each is built from a clean checkout with the installed
tools. Release 1.3's views are written into
``build/flow/results/asap7/csid/lp/`` for its final database and into
``build/flow/results/asap7/csid/lp_recovered/`` for the recovered one, the
database to hand off; release 1.2's into ``base/`` and ``recovered/`` by the
same targets without the ``lp-`` prefix.

================= ===================== ====================== ==========================
View              File                  Target, ``lp``         Target, ``lp_recovered``
================= ===================== ====================== ==========================
GDS               ``6_final.gds``       ``make lp-final``      ``make lp-recover``
netlist           ``6_final.v``         ``make lp-final``      ``make lp-recover``
SPEF              ``6_final.spef``      ``make lp-final``      ``make lp-recover``
SDC, functional   ``csid_func.sdc``     ``make lp-views``      ``make lp-recover-views``
SDC, shift        ``csid_shift.sdc``    ``make lp-views``      ``make lp-recover-views``
LEF               ``csid.lef``          ``make lp-views``      ``make lp-recover-views``
Liberty, SS       ``csid_slow.lib``     ``make lp-views``      ``make lp-recover-views``
Liberty, FF       ``csid_fast.lib``     ``make lp-views``      ``make lp-recover-views``
scan chain list   ``scan_chains.txt``   ``make lp-place``      list of the ``lp`` build
================= ===================== ====================== ==========================

Release 1.3's ``lp-final`` places release 1.2's netlist (``make place`` of
the base variant), synthesizes the patched RTL as the sign-off's reference
netlist, and takes the base placement through the ECO of
``flow/scripts/eco_power.tcl`` before the tree; its scan chain list is a
copy of the base placement's.

``make final`` runs synthesis with the scan swap, the floorplan, placement
with the scan stitching, the clock tree and its closure stage, global and
detailed routing with fill, the timing ECO on the routed database, and the
finishing stage with GDS. ``make views`` reads the final database and must
follow ``make final``. It writes the LEF and one Liberty model for each
corner, one corner a session, and lists the seven files. The Liberty models
are at SS (0.63 V, 100 C) and FF (0.77 V, 0 C). They are timed from a copy
of the final SDC without its ``set_driving_cell`` lines, since the timing
model counts a clock port's driving cell into every arc: on run 018's
recovered database that took the ring port's ``ring_out_valid``
clock-to-output from 333.0 to 313.8 ps at SS and from 186.1 to 179.0 ps at
FF. The chip's own drivers of ``clk`` and ``ring_clk`` then add their delay
at the top. ASAP7 has one set of RC
rules, and one SPEF serves both corners. ``make recover`` swaps cells on a
copy of the final database and runs the finishing stage on the copy, and
``make recover-views`` then writes its LEF and Liberty models.

Sign-off reads the committed constraints ``flow/sdc/csid_func.sdc`` and
``flow/sdc/csid_shift.sdc``, which both read ``flow/sdc/csid_common.sdc`` and
the SDC procedures of the installed ``signoff`` command, and count the port
budgets from the mean clock arrival of the layout. ``make views`` reads each
of them on the final database with its extracted parasitics and writes it
out resolved (``csid_func.sdc``, ``csid_shift.sdc``), the budgets then
referred to the clock pin of the register nearest the mean. The flow's own
``6_final.sdc`` leaves ``scan_en`` and ``test_mode`` free and is not a
hand-off view.

``make signoff`` builds release 1.3's whole level from a clean checkout
(``make lp-release-signoff``): ``make lp-final`` and ``make lp-views``, then
``signoff run signoff/csid_lp.toml --record``. It then runs the checks of the
project, each with its test that a bad input is caught: the scan shift on the
final database, the four-state reset simulation of the patched RTL, the
floorplan check and the Vt mix of the final database. Beside that sign-off
run it builds the recovered copy (``lp_recovered``, by ``make recover`` and
``make recover-views`` on the variant). The recovered copy's sign-off
(``signoff/csid_lp_recovered.toml``, which holds the power goals of release
1.3), its RVT floor and ``make leakage-report`` follow once ``csid_lp``'s
sign-off has passed, since the leakage report takes that run's workload
activity and two sign-off runs at once would share the memory that each
needs. ``make lp-signoff-recovered`` runs the recovered part alone, and
``make signoff-1.2`` does all of this for release 1.2 (``csid`` and
``csid_recovered``).

Run 015 ran ``make signoff`` once from a clean checkout of commit 4179184
and ended at ``SIGNOFF FAIL csid``: one hold miss of 5.1 ps at FF at a scan
input, port registers up to 70.9 ps from the mean, and clock-pin slew of
67.6 ps at TT on three pins (``runs/015_clean_checkout.rst``). Commits
9f563c3 (swap stage), c03a735 and e4fa890 (tree stage) mend them. Run 016
ran ``make signoff`` again from a clean checkout of commit 7192b95. It
reached ``csid``'s verdict in 3 hours 29 minutes, with both detailed routes
on 12 threads (23 and 89 minutes, peak 39.4 GB), and ended after 4 hours
13 minutes with ``SIGNOFF PASS`` for both databases and every check of the
project passing (``runs/016_clean_checkout_pass.rst``). Run 019 ran ``make
signoff``, by then release 1.3's, from a clean checkout of commit 76caf5a.
It reached ``csid_lp``'s verdict in 3 hours 47 minutes, with both detailed
routes on 12 threads (25 and 88 minutes, peak 38.8 GB), and ended after 4
hours 27 minutes with ``SIGNOFF PASS`` for ``csid_lp`` and
``csid_lp_recovered`` and every check of the project passing
(``runs/019_clean_checkout_1_3.rst``). Run 023 ran ``make signoff``'s
targets with the report order change in one clone, from a clean checkout
of commit 301eb2b up to the first route and at commit 29491da from the ECO
stage on, and ended with ``SIGNOFF PASS`` for ``csid_lp`` and
``csid_lp_recovered`` and every check of the project passing, the scan
shift on both databases among them (``runs/023_report_order.rst``). On
that machine the ECO's route took 4 hours 52 minutes on 12 threads (peak
39.6 GB) and each sign-off run about an hour.

Measured results
----------------

The SRAM Liberty view is typical only, and the timing of the SRAM paths and
the power are estimates. The IR drop takes each SRAM at 1.6 mW, as the
specification sets. The figures are from the sign-off runs of run 023
(``signoff run signoff/csid_lp.toml`` and ``signoff run
signoff/csid_lp_recovered.toml``, both ``SIGNOFF PASS``), release 1.3 with
the report order change at commit 29491da; release 1.3's without that
change are in ``runs/019_clean_checkout_1_3.rst`` and release 1.2's in
``runs/016_clean_checkout_pass.rst``.

=================================== ========================= ================ ================
Figure                              Limit                     ``csid_lp``      Release 1.3,
                                                                               recovered
=================================== ========================= ================ ================
setup slack, routed, SS, func       0 or more                 +13.0 ps         +12.9 ps
setup slack, routed, SS, shift      0 or more                 +262.0 ps        +241.0 ps
hold slack, routed, FF              0 or more                 +5.5 ps          +5.5 ps
hold slack, routed, SS              0 or more                 +16.3 ps         +19.1 ps
port register skew, SS / FF         44.45 ps                  24.4 / 25.1 ps   24.4 / 25.1 ps
mean ``clk`` arrival at the                                   417.7 ps         417.7 ps
registers, SS
clock-pin slew, TT                  60 ps                     42.4 ps          42.4 ps
router violations                   none                      0                0
DRC                                 no rule beyond a stock    none             none
                                    block (111 of 551
                                    windows)
LVS                                 clean                     clean            clean
static IR drop, VSS / VDD           2%                        1.38% / 1.25%    1.37% / 1.25%
power at TT, workload               10% under release 1.2's   44.04 mW         43.79 mW
                                    67.15 mW (60.431)
workload energy at TT               10% under release 1.2's   2,305.8 nJ       2,293.1 nJ
                                    3,515.9 nJ (3,164.349)
leakage at TT, standard cells                                 240.4 uW         208.7 uW
cells, without taps, fill and                                 113,164          113,164
decap
SLVT share                          35% at most               7.9%             7.4%
RVT share                           30% at least after        0.6%             31.0%
                                    recovery
scan shift simulation               passes                    2,288 bits       2,288 bits
=================================== ========================= ================ ================
