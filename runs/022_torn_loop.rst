022 A torn accumulate loop, and placement clusters
==================================================

Placement trials of release 2.0 at 800 ps on 8 threads, each in a variant
or work folder of its own, with the flow of commit 0f7e519, and the tree,
the closure stage and global routing of the netlist that placed best.

The counters' frame flag
------------------------

Run 020 left one class beyond 5% of the period at placement, the error
counter (5 endpoints, -67.6 ps from the formatter's ``frame_sent_error``
through the counter's 32-bit increment). A change to ``csid_csr`` took each
counter's increment by one from its own register and let the frame flag
select it, so that the flag reaches only the last multiplexer. It is the
same function (Yosys's induction proves it equal to release 1.3's counters).
Placed, the counters' class was gone, but the block fell from -67.6 to
-247.6 ps with 102 accumulator endpoints under 40 ps::

    placed: setup WNS -247.6 ps, TNS -8375.0 ps at the slow corner
    placed: u_engine.u_array, 53 failing endpoints, worst -247.6 ps from u_engine.u_array.g_column[2].g_pe[7].u_pe.sum[13]$_DFF_P_/QN to u_engine.u_array.g_column[2].g_pe[7].u_pe.sum[10]$_DFF_P_/D

The path's gates are those of the loop, but its wires are long: five gates
of the adder sit at (122, 76) um, the saturation at (107, 137) um and the
endpoint at (172, 77) um. The PE's 24 accumulator registers spread over x
102.7 to 174.8 and y 73.2 to 138.0 um, and the row-7 PEs of the other two
columns over 61 and 45 um. Each PE is pulled between its operand copies, by
the weight arm, and the drain register of its row's requantizer lane, in the
northwest band; the row-7 PEs lie about 160 um from their lane, and the
placer split the loop between the two ends. A change of about a hundred
cells in the counters moved which PEs tore.

Run 020's netlist, synthesized and placed again on another machine, gave
-67.6 ps and TNS -226.7 ps again, so the flow repeats itself, and the swing
comes from the netlist.

The placer's timing weights
---------------------------

The timing-driven placer reads a worst slack of -1.2 ns at both of its
reweighting points (overflow 0.63 and 0.19), and a trial with
``-timing_driven_net_weight_max 5`` in place of the default gave a
placement with the same wire length to the micron at both points and the
same slack to 0.1 ps. The reweighting does not act on these nets; which
path gives -1.2 ns was not found.

Placement clusters
------------------

``flow/scripts/loop_clusters.tcl``, given as ``PRE_GLOBAL_PLACE_TCL``, hands
each PE's accumulate loop to the global placer as one cluster (every cell
on a path between the PE's accumulator and carry registers, about 337 cells
without buffers; 8,101 in 24 clusters). The placer then moves each cluster
as one object and writes all its cells at one point, and legalization
spreads them round it:

- clusters alone: no loop torn, but every loop slow (546 failing endpoints
  in the array, worst -94.8 ps, TNS -26.6 ns);
- clusters, then a second global placement of all cells without clusters,
  started from the clustered positions (``-skip_initial_place``; the
  incremental mode skips a design whose cells are all placed): the
  accumulator class at -21.4 ps, the worst class the PE product at -83.7
  ps from the operand copies (24 endpoints), which the loop clusters do
  not hold, and TNS -0.99 ns.

A third trial clustered each whole PE with its operand copies (every cell
between the registers of ``u_pe`` and ``u_operand`` of one PE, 22,147
cells in 24 clusters), then refined without clusters as before. It placed
with no failing endpoint::

    placed: setup WNS 13.4 ps, TNS 0.0 ps at the slow corner
    placed: hold WNS -12.7 ps at the fast corner
    placed: class u_engine.u_softmax.g_lane[*].u_lane.remainder[*], 20 endpoints under 40 ps, worst 13.4 ps from u_engine.u_softmax.divide_first

================================================ ========= ========== ======= ==========
Netlist and placement                            WNS ps    TNS ns     hold ps area um2
================================================ ========= ========== ======= ==========
run 020's netlist (commit 0f7e519)               -67.6     -0.23      -12.2   20,986
counters' flag change                            -247.6    -8.38      -12.2   21,032
the same, net weight at most 5                   -247.6    -8.38      -12.2   21,032
the same, loop clusters                          -94.8     -26.60     -12.2   21,022
the same, loop clusters, then refined            -83.7     -0.99      -12.5   20,985
the same, PE clusters, then refined              +13.4     0.00       -12.7   21,016
================================================ ========= ========== ======= ==========

Release 2.0 keeps the counters' change, and its flow places each PE with
its operand copies as a cluster first and then refines
(``PLACE_LOOP_CLUSTERS`` in ``flow/flow.mk``, ``flow/scripts/place_refine.tcl``).
``make 1250-place`` from the synthesis on gave the same placement, +13.4
ps and TNS 0.0 ps (``runs/022_placed_800.png``). The refinement's
timing-driven repair took 29 minutes on 3 shared cores, and its placer read
a worst slack of +18.0 ps at its first reweighting point, against -1.2 ns
in the unclustered placement.
Not yet run: the clusters on run 020's netlist, which would show whether
they also take out the swing between netlists.

Tree, closure and global route of the clustered placement
---------------------------------------------------------

The clustered placement went on with ``make 1250-stage-4_1_cts``,
``make 1250-cts-closure`` and ``make 1250-grt``::

    cts: setup WNS -47.8 ps, TNS -122.4 ps at the slow corner
    cts: hold WNS -6.8 ps, TNS -26.8 ps at the fast corner
    cts: clk at slow, 16555 registers, insertion 462.6 to 557.8 ps, mean 509.2 ps, skew 95.2 ps
    cts: clk at slow, 227 port registers, 487.8 to 532.2 ps, at most 23.0 ps from the mean
    cts: clk at fast, 227 port registers, 294.4 to 330.2 ps, at most 23.2 ps from the mean
    cts: other, 3 failing endpoints, worst -47.8 ps from wld_valid to _135519_/ENA

The tree is narrower than the unclustered one's (95.2 against 129.1 ps of
skew at SS), and the port registers stand within 23.2 ps of the mean. The
worst path runs from the weight-load port's ``wld_valid``, with its 440 ps
outside budget, through one AND gate into the enable of the model loader's
skid clock gate, whose clock pin sits at the top of its subtree, ahead of
the register mean from which the port budget counts (249 ps ahead in the
closure stage's first report, where the path read -82.3 ps). Global routing ended with no overflow, and its repair left this one
endpoint at -32.4 ps, with hold at +10.0 ps. The same class read -12.9 ps
after the tree on run 020's netlist. The release 1.3 power change put that
gate on the port; a register ahead of it, or a later clock for it, is the
next change to weigh::

    closure: global route, setup WNS -41.0 ps, TNS -41.0 ps at the slow corner
    closure: global route, hold WNS 9.5 ps, TNS 0.0 ps at the fast corner

================================ ========= ========== ======= ========= ==========
Stage, clustered placement       WNS ps    TNS ns     hold ps overflow  area um2
================================ ========= ========== ======= ========= ==========
placed                           +13.4     0.00       -12.7             21,016
tree and closure                 -47.8     -0.12      -6.8              21,836
global route                     -41.0     -0.04      +9.5    0         22,200
================================ ========= ========== ======= ========= ==========

Tree, closure and global route of run 020's netlist
---------------------------------------------------

Before the PE clusters were tried, run 020's netlist went on through the
tree, the closure stage and global routing with the flow of commit 0f7e519
(work folder of its own)::

    cts: setup WNS -23.2 ps, TNS -113.2 ps at the slow corner
    cts: hold WNS 3.4 ps, TNS 0.0 ps at the fast corner
    cts: clk at slow, 16555 registers, insertion 410.0 to 539.1 ps, mean 471.1 ps, skew 129.1 ps
    cts: clk at slow, 227 port registers, 453.6 to 520.2 ps, at most 49.1 ps from the mean
    cts: clk at fast, 227 port registers, 269.6 to 332.2 ps, at most 49.7 ps from the mean
    closure: global route, setup WNS -12.2 ps, TNS -146.5 ps at the slow corner
    closure: global route, hold WNS 9.7 ps, TNS 0.0 ps at the fast corner

Global routing ended with no overflow, and its repair read +0.07 ps of setup
and +10.0 ps of hold at its own parasitics. The error counter's class closed
at the tree stage. The port registers stand up to 49.7 ps from the mean,
over the 40 ps bound, which the routed ECO's leaf hoist and the swap stage's
port step (target 25 ps at SS and FF) are there to take in.

================================ ========= ========== ======= ========= ==========
Stage                            WNS ps    TNS ns     hold ps overflow  area um2
================================ ========= ========== ======= ========= ==========
placed                           -67.6     -0.23      -12.2             20,986
tree and closure                 -23.2     -0.11      +3.4              21,829
global route                     -12.2     -0.15      +9.7    0         22,154
================================ ========= ========== ======= ========= ==========

Its detailed route's first pass ended, and the ECO was stopped in its
timing repair to free the cores for the clustered flow. Not run here: the
sign-off command on any of these databases.
