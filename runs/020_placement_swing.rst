020 Placement swing and the speed grade's baseline
===================================================

Placement trials of two netlists at 889 ps, each from its own floorplan:
release 1.2's (the base variant of runs 018 and 019) and the fresh synthesis
of release 1.3's RTL, which is the netlist of run 018's attempt 1 (the same
SHA-1, 714515b1, synthesized again here). The release 1.3 netlist placed
at -385.8 ps, exactly as in run 018, against -80.5 ps for release 1.2's.
Trials ran from the saved floorplan or global placement of each netlist, on
4 threads each, in a work folder of their own, with the flow of commit
fe5103a for the rows "as run 018" and of commit b17deea for the rest.

Cause
-----

Timing-driven global placement calls the resizer at overflows of 0.63 and
0.20 and keeps what it inserts, and the placement stage's repair inserts
more. The resizer buffers a net along its Steiner tree, which ignores the
notch, so the buffers of nets that run round the notch's corner land in the
notch, where no row lies. Detailed placement then moves them to the nearest
free site, up to 110 um away. After the repair the release 1.3 netlist had
86 cells in the notch (release 1.2's: 12), and the drain bit of the worst
path ran from its multiplexer at (275, 86) um to an inverter moved from
(252, 151) to (142, 151), on to a buffer at (231, 88) and back west to the
register at (82, 153), 730 um of wire::

    placed: u_engine.u_array, 143 failing endpoints, worst -385.8 ps from u_engine.u_array.accumulate_last[1]$_SDFF_PP0_/QN to u_engine.u_array.drain_data[185]$_DFFE_PP_/D
    max displacement          109.6 u

Which nets cross the notch, and so how much is moved, depends on where
global placement leaves the units, and that differs between two netlists
whose mapping differs throughout.

Fix
---

``flow/scripts/rows_pull.tcl`` runs before and after the placement stage's
repair (``PRE_RESIZE_TCL`` and ``POST_RESIZE_TCL``). Every cell whose centre
lies outside the rows is moved, over eight rounds, to the mean of the pins
that it connects, or to the nearest row point where that mean lies outside
the rows too, so that a chain of such buffers spreads out along the notch's
edges. The repair after the first pull sees the wires that the pull leaves.
Legalization then moves no cell more than 3.9 um. The release 2.0 flow
(``make 1250-*``) takes the pull; release 1.3's flow, an ECO on release
1.2's placement, is unchanged.

Trials
------

Placed setup at SS, 889 ps, WNS and TNS:

=============================================== ===================== =====================
Flow                                            release 1.3's netlist release 1.2's netlist
=============================================== ===================== =====================
as run 018                                      -385.8 ps, -11.6 ns   -80.5 ps, -3.2 ns
resizer changes kept at no overflow             -904.2 ps, -376.3 ns  -1614.2 ps, -438.3 ns
timing-driven placement off                     -511.2 ps, -84.9 ns   not run
resizer changes kept below an overflow of 0.3   -194.7 ps, -17.3 ns   -112.2 ps, -6.4 ns
pull after the repair, median of the pins       -193.8 ps, -12.2 ns   -78.6 ps, -3.2 ns
the same with six timing-driven iterations      -268.3 ps, -25.0 ns   not run
pull before and after the repair, mean (taken)  -135.1 ps, -12.5 ns   -79.9 ps, -3.3 ns
=============================================== ===================== =====================

Keeping the resizer's changes at no overflow leaves the placement stage's
repair to buffer every long net after placement, which it does far worse.
The median of a buffer's two pins put it beside one of them, so a 244 um
wire stayed unbuffered; the mean fixed that. A synthesis that keeps every
unit apart in ABC, so that a change in one unit leaves the mapping of the
others as it was, was started for both netlists and stopped after 20
minutes in Yosys's optimization pass, unfinished.

What is left
------------

With the pull, release 1.3's netlist places 55 ps behind release 1.2's, not
300. The gap lies in two classes whose operand registers are shared across
lanes and placed away from them: the softmax exponent front (the shared
``exponent_multiplier`` to lane 1's ``scaled_overflow`` ran over 312 um of
wire at -128.1 ps, where release 1.2's placement ran the same path over
172 um at -38.6 ps) and the requantizer's first stage (a writer scale
register to lane 6, -135.1 ps). Both are classes that the speed grade's
changes take up (the plan's section on the speed grade), so they are judged
by class against this baseline.

Baseline of the speed grade
---------------------------

Release 1.3's RTL synthesized afresh and taken through placement, the tree
and the closure stage with the pull, at 889 ps (from the trial above) and at
800 ps (``make 1250-cts`` with the RTL unpatched, synthesized at 800 ps), at
SS:

============================== ===================== ===================== =====================
Stage                          release 1.2, 889 ps   release 1.3, 889 ps   release 1.3, 800 ps
============================== ===================== ===================== =====================
placed                         -80.5 ps, -3.2 ns     -135.1 ps, -12.5 ns   -229.5 ps, -56.9 ns
after the tree                 -6.2 ps, -0.04 ns     -135.9 ps, -41.1 ns   -203.8 ps, -137.8 ns
after the closure stage        -4.8 ps, -0.01 ns     -17.9 ps, -0.09 ns    -52.7 ps, -3.3 ns
hold at FF after closure       +10.0 ps              +7.2 ps               -13.8 ps
register insertion at SS       449.6 ps mean,        521.0 ps mean,        484.4 ps mean,
                               108.5 ps skew         214.2 ps skew         359.5 ps skew
port registers about the mean  45.7 ps               41.9 ps               29.0 ps
============================== ===================== ===================== =====================

Release 1.2's column is the base variant's database of runs 018 and 019.
The endpoint classes at 800 ps after placement, worst first, are tabled in
the plan's section on the speed grade. After the closure stage at 800 ps::

    cts: class u_model_loader.u_skid.out_data[*], 14 endpoints under 40 ps, worst -53.5 ps from wld_data[*]
    cts: class u_csr.error_count[*], 25 endpoints under 40 ps, worst -52.7 ps from u_ring.csr_req_addr[*]
    cts: class u_engine.u_array.g_column[*].g_pe[*].u_pe.sum[*], 388 endpoints under 40 ps, worst -47.4 ps from u_engine.u_array.g_column[*].g_pe[*].u_pe.sum[*]
    cts: class u_engine.u_softmax.g_lane[*].u_lane.table_delta[*], 19 endpoints under 40 ps, worst -45.8 ps from u_engine.u_softmax.exponent_multiplier[*]
    cts: class u_engine.u_requant.g_lane[*].u_lane.product_low[*], 101 endpoints under 40 ps, worst -45.3 ps from u_engine.u_writer.lane_scales[*][*]
    cts: class u_engine.u_array.g_column[*].g_pe[*].u_pe.product[*], 99 endpoints under 40 ps, worst -42.0 ps from u_engine.u_array.g_column[*].g_pe[*].u_operand.operand[*]

At 889 ps after the closure stage, release 1.3's worst classes were the
model port's skid register from ``wld_data`` (-19.9 ps) and the softmax
divider (-2.2 ps); every other class was within 1 ps of zero or above. The
wider spread of register clock arrivals in the fresh netlists is the closure
stage's useful skew: it delayed 1,176 registers with 412 buffers at 889 ps
and 2,163 registers with 982 buffers at 800 ps, against 23 registers for
release 1.2. Before it, the tree's register mean was 532.9 ps at 889 ps and
473.4 ps at 800 ps, against release 1.2's 448.8 ps.

First changes at 800 ps
-----------------------

Each judged at placement against the baseline's classes (-229.5 ps):

============================================ ========= ================= =================
Trial                                        placed    PE accumulator    PE product
============================================ ========= ================= =================
baseline                                     -229.5 ps -136.8 ps         -87.2 ps
each PE mapped on its own in synthesis       -185.3 ps -12.6 ps          -20.2 ps
four kept copies of the PE's two flags       -227.9 ps -227.9 ps         -73.6 ps
PE mapped alone, softmax partial products    -186.2 ps +24.8 ps          +18.7 ps
the same with the balanced requantizer and   -67.6 ps  +4.9 ps           +0.2 ps
its lanes mapped alone, counters' clear
after the increment
============================================ ========= ================= =================

A trial with both the flag copies and the softmax exponent front's
partial-product stage placed at -141.5 ps, with no softmax front class left
under 40 ps (the softmax's worst, its normalizer product, at -25.8 ps).
The flag copies changed the flat mapping and left the loop slower, so they
were dropped; mapping each PE alone costs 1.7% of cell area (21,524 against
21,155 um2 placed). The softmax exponent front's partial-product stage
passes the unit benches and the locked bench (15 of 15 runs, 7,413 cycles
a report against 7,412). With each PE mapped alone as well, the PE classes
end at +24.8 and +18.7 ps, the softmax front's partial products at +8.8 ps
and its worst class (the normalizer's output) at -8.9 ps, and the worst
classes are the requantizer's three stages (-186.2, -57.9 and -107.0 ps) and the status
counters (-157.7 ps from the formatter's ``frame_sent_ok``, -111.6 ps on
the counter's own increment)::

    placed: class u_csr.report_count[*], 8 endpoints under 40 ps, worst -157.7 ps from u_formatter.frame_sent_ok
    placed: class u_csr.error_count[*], 8 endpoints under 40 ps, worst -111.6 ps from u_csr.error_count[*]

The counters' increment was mapped as a chain of about 20 cells spread
over 80 um, since ABC maps for area where a path meets its delay target
without wires. The counters now select their clear after the increment
(Yosys's sat induction proves the new ``csid_csr`` equal to the old, and a
copy whose clear never selects fails it). A trial with that change and
ABC's delay target at 600 ps in place of 800 placed at -273.0 ps, the
counters at -75.1 and -52.1 ps but the requantizer's first stage at -273.0
ps from a scale register and the router's zero flags at -91.2 ps, so the
delay target stays at the period.

The requantizer's three stages were then balanced by logic (the plan's
change 4): a carry-save Booth product with the shift registered as one-hot
fields, the product plus the rounding half, and a shift that rounds by
itself with saturation decided beside it. Mapped without wires, lane alone,
its stages took 420, 462 and 361 ps against 617, 372 and 534 ps for the
old lane; in the flat block the resolved sum still came out at 730 ps, and
with each lane mapped on its own at 478, 469 and 449 ps. The lane passes
the requantizer and engine unit benches and the locked bench at 7,413
cycles, and matched the old lane over 20 million random cycles in a
cycle-by-cycle comparison of the two lanes side by side, a bench that is
not kept in the repository; it is not proved equal. With it, each lane and
each PE mapped alone, the softmax partial products and the counters'
change, the block places at 800 ps at -67.6 ps, TNS -0.23 ns, with one
class beyond 40 ps::

    placed: setup WNS -67.6 ps, TNS -226.7 ps at the slow corner
    placed: class u_csr.error_count[*], 5 endpoints under 40 ps, worst -67.6 ps from u_formatter.frame_sent_error
    placed: class u_model_loader.position[*], 10 endpoints under 40 ps, worst -12.1 ps from u_model_loader.position[*]
    placed: class u_engine.u_requant.g_lane[*].u_lane.product[*], 6 endpoints under 40 ps, worst 22.7 ps from u_engine.u_array.drain_data[*]

The error counter's path runs from the formatter's ``frame_sent_error``
across the block into the counter's increment.

Not run: detailed routing of any of these, and the closure stage's own
report of classes at 889 ps for release 1.2.
