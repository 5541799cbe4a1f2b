015 Clean-checkout run
======================

``make signoff`` ran once on a fresh clone of commit 4179184, with
``build/`` linked to an empty folder, from 17:23:26 to 20:55:03 UTC. It
ended at ``csid``'s sign-off with ``SIGNOFF FAIL csid (not signed off): 25
passed; failed: slack, clocks``, so the recovered copy's sign-off did not
run. The block is not signed off by this run; release 1.1 (run 014) stands.

Commit 4179184 stopped the first route after its first pass, on the route's
12 threads, and built the recovered copy beside ``csid``'s sign-off
(``flow/flow.mk``). Placement and the tree ran on 8 threads, where run 013
had placed on 6, so this run's netlist after repair and everything after it
differ from runs 013 and 014.

Stages
------

===================================== =========== ===========================================
Stage                                 wall time   figures
===================================== =========== ===========================================
synthesis, scan swap, SDC checks      5.4 min     103,312 cells, identical netlist to run 013
floorplan                             3.1 min
placement and its report              13.9 min    setup -78.8 ps, hold -12.5 ps, 20,664 um2
tree                                  12.5 min    16,261 registers on ``clk``
closure stage and tree report         5.8 min     setup -50.5 to 0.0 ps, hold +3.6 to +9.8 ps
global route and its repair           11.7 min    setup -1.2 ps, hold +3.3 ps; 10 um bins 70-80%: 16
first route (one pass, 12 threads)    23.2 min    33,279 violations, peak 36.3 GB
ECO on the first route's wires        3.7 min     routed setup +5.3 ps, hold -26.4 ps
ECO route (12 threads)                87.2 min    0 violations after 7 passes, peak 39.2 GB
extraction and swap stage             3.6 min     setup -50.0 to +10.5 ps, hold -5.1 ps at FF
finishing stage, GDS, views           11.4 min
``csid`` sign-off                     30.3 min    SIGNOFF FAIL: slack, clocks
===================================== =========== ===========================================

The level took 3 hours 32 minutes to ``csid``'s verdict. The two detailed
routes took 110 of those minutes, against 208 for run 013's two-pass first
route on 8 threads and run 014's ECO route.

The first route's single pass left 33,279 violations, and the ECO's
extraction of those wires read setup +5.3 ps and hold -26.4 ps at FF, where
run 013's two-pass wires had read +12.7 and -7.2 ps. The ECO found no dead
tie cell and no bare scan input (stitching leaves neither since commit
c498ed0), moved 20 clock leaf buffers to their registers, put in 4 buffers
for slew and 716 hold buffers, and changed 1,845 cells. The ECO's route
removed the wires of 109,055 nets and routed them again from the guides::

    [INFO DRT-0199]   Number of violations = 33352.
    [INFO DRT-0199]   Number of violations = 3624.
    [INFO DRT-0199]   Number of violations = 2282.
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 15:57:20, elapsed time = 01:25:59, memory = 33302.93 (MB), peak = 39232.30 (MB)
    [INFO ANT-0002] Found 0 net violations.

with passes of 22.1, 31.9, 19.2, 9.9, 0.6, 0.2 and 2.1 minutes, 720,772 um of
wire and 1,163,674 vias.

Sign-off
--------

``signoff run signoff/csid.toml --record`` passed routing (0 router
violations), DRC (no rule beyond a stock block's, in 111 of 551 windows),
LVS, IR drop (1.53%), power (67.3 mW), the rtl proof, electrical, corners,
parasitics, the bench, coverage and mutants. It failed two checks::

    FAIL  slack        34 of 36 items passed, 612 s
            fail hold/func/FF: -0.005122 ns (at least 0), u_csr.csr_resp_rdata[9]$_SDFFE_PP0P_/QN to u_csr.csr_resp_rdata[10]$_SDFFE_PP0P_/SI; 1 of 34273 endpoints miss, by 0.005122 ns in all
            fail hold/shift/FF: -0.005122 ns (at least 0), ...
    FAIL  clocks       11 of 16 items passed, 994 s
            fail port_skew/func/SS/clk: 0.070949 ns (at most 0.04445), u_formatter.u_output.out_data[46]$_DFFE_PP_/CLK at 0.5252, mean 0.4543; 65 of 227 port registers over
            fail slew/func/TT: 67.598 ps (at most 60), u_engine.u_array.drain_data[125]$_DFFE_PP_/CLK; 3 of 16585 pins over
            fail port_skew/func/TT/clk: 0.058955 ns (at most 0.04445), ...; 58 of 227 port registers over
            fail port_skew/func/FF/clk: 0.052414 ns (at most 0.04445), ...; 33 of 227 port registers over

Setup was +10.4 ps at SS. Its figures went to ``runs/signoff.csv`` in the
clone; the committed file keeps run 014's, which signed off.

Causes
------

**Hold at a scan input.** ``csr_resp_rdata[9]`` drives the scan input of
``csr_resp_rdata[10]`` with no cell between them, and the two registers
hang on leaf buffers 48 ps apart at FF. The swap stage tries slower twins
of the cells on the data path only, and a register is none, so it left the
miss as it was (``swap: hold at ... from -5.1 to -5.1 ps``).

**Late port registers.** All 65 port registers over the bar are the
formatter's output registers, behind one clock gate. At placement
parasitics they were clocked 60 to 105 ps after the register mean. The
gate's clock net also carried the clock pins of two weight banks, which the
tree stage had joined to it straight: 72 fF and 89.6 ps of slew, and 51 ps
through the gate. One of the gate's leaf buffers stood 50 um from its
registers, with 119 ps of slew at their clock pins. The closure stage only
delays port registers that come early, and the ECO's leaf move came after
the closure stage and the routes had been planned around the late ones. On
run 013's tree the same registers had been within +32.3 ps.

**Clock-pin slew.** The three pins over 60 ps at TT hang on one leaf of the
array's drain gate, whose 8 registers lie in two groups, from 56 to 64 um
and from 116 to 140 um up the die, with the buffer 79 um from the farthest.
It was the only leaf of 1,697 that reached beyond 60 um on the routed
database, and 5 reached beyond 45 um.

Fixes
-----

Commit 9f563c3 lets the swap stage give the launching register a slower
twin when a hold miss remains after the data path: ``csr_resp_rdata[9]``
became ``SDFHx1_ASAP7_75t_R``, and the stage ended at hold +3.2 ps at FF
with setup +10.5 ps at SS. The level was then run again on this run's
route from the swap stage (``make eco-swap``, ``make finish``,
``make views``, ``signoff run signoff/csid.toml --out
build/signoff/csid_swapfix``), which passed slack with hold +3.2 ps at FF
and setup +10.4 ps at SS, and failed only clocks, with the same figures as
above::

    PASS  slack        36 of 36 items passed, 633 s
    SIGNOFF FAIL csid (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Commit c03a735 mends the two clock causes at the tree stage:

- each SRAM clock pin joins the tree through a BUFx12f of its own beside
  the pin, on a net chosen 15 ps earlier for the buffer's delay
  (``flow/scripts/cts_post.tcl``);
- the closure stage moves leaf buffers more than 30 um from the centre of
  their registers to it, as the ECO already did, and gives a leaf that
  reaches beyond 45 um a second buffer on the same input net for its
  farther group, split at the widest gap between its registers
  (``split_spread_leaves`` in ``flow/scripts/eco_fixes.tcl``, also run by
  the ECO).

Judged at the tree stage on this run's placement (``3_place.odb``, variant
``c16``, 8 threads), the tree and the closure stage gave:

==================================== ================ ================
At the tree stage (placement RC)     run 015          c03a735
==================================== ================ ================
port registers from the mean, SS     at most 105.5 ps at most 41.0 ps
port registers from the mean, FF     at most 84.1 ps  at most 35.0 ps
register insertion spread, SS        175.4 ps         157.7 ps
register insertion spread, FF        127.0 ps         99.5 ps
leaves beyond 45 / 60 um             19 / 9           1 / 0
SRAM clock pins from the mean, SS    -5.0 to -58.4 ps -36.7 to -57.8 ps
setup after closure                  0.0 ps           -5.0 ps
hold after closure, FF               +9.8 ps          +7.8 ps
global route, setup / hold           -1.2 / +3.3 ps   -2.8 / +3.7 ps
10 um bins at 70-80%, global route    16               1
==================================== ================ ================

The same trial then took the first route's single pass (32,932
violations, 20.7 minutes) and the ECO stage, whose extraction of those
wires reads the port registers from -19.3 to +51.1 ps about the mean at SS
(run 015: -17.3 to +85.1 ps at the same step), setup +9.2 ps and hold
-29.9 ps before its 910 hold buffers. The late ones are still the
formatter's output registers behind the one clock gate, +33 to +51 ps, so
the tree fix halves the miss and does not yet close it. In run 015 the
sign-off's routed figure (70.9 ps) was 14 ps under this step's; the same
difference would put this tree near 37 ps at sign-off, which no run has
measured.

Commit e4fa890 therefore clocks a gate whose subtree reaches port
registers more than 20 ps after the mean from the net above its own, one
buffer level at a time (up to three), while those registers stay within
20 ps on the early side (``hoist_late_gates`` in
``flow/scripts/closure.tcl``, run by the closure stage and the ECO ahead of
the early-register balancing). On the same tree it took the formatter's
gate one level up, to -9.0 to +8.8 ps about the mean, and one
configuration gate with a single port register::

    closure: clock gate _173494_ now on delaynet_50_clk, its 65 port registers -9.0 to +8.8 ps about the mean
    closure: port registers from -18.1 to +31.5 ps about the mean
    closure: after closure, setup WNS -5.0 ps, TNS -12.5 ps at the slow corner
    closure: after closure, hold WNS 9.2 ps, TNS 0.0 ps at the fast corner

and the tree report read the port registers at most 31.4 ps from the mean
at SS and 26.3 ps at FF (41.0 and 35.0 without it). This was judged at the
tree stage only: neither a route nor a sign-off has been run with it.

Pictures
--------

.. image:: 015_placed.png
   :width: 480
   :alt: placed layout of run 015, cells coloured by unit

The placed database (``scripts/layout_picture.py`` on ``3_place.odb``):
the configuration registers (blue) fill the south of the southwest quarter
and run east under the weight arm, the array (red) lies in the southeast
quarter, and the formatter (purple) sits under the activation arm, north of
the configuration block, rather than in the bands that the plan gives them
(review case R10). Grey cells are gates that synthesis named itself.

.. image:: 015_routed.png
   :width: 480
   :alt: routed layout of run 015, M1 to M5

The routed picture (``scripts/gds_picture.py`` on the GDS of the level run
again from the swap stage, M1 to M5 only; the swaps change no wire).
