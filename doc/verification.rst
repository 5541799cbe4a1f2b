Verification of csid
====================

The block is verified at its ports by one self-checking testbench,
``tb/csid_tb.sv`` (top module ``csid_tb``), written from the interface
specification and the plan. It instantiates ``csid`` once with its default
parameters, reaches nothing inside it, and reads its stimulus and expected
answers from the case files in ``tests/cases``, which the reference model
generates. Assertions inside the RTL cover the two properties that cannot be
seen at the ports.

Case files
----------

Each case directory holds a model frame (``wld.hex``), report frames
(``rpt.hex``) and the expected eigenvector frames (``eig.hex``). A line holds
one beat as 17 hexadecimal digits. The first digit carries the flags, bit 0
for the last beat of a frame and bit 1 for the end-of-file line, and the
other 16 digits carry the data. The first line is a comment.

========== ====================================================================
Case       Content
========== ====================================================================
reference  the reference network for group 5 and eight reports
mixed      a group 9 model that uses all 288 scales and has layers with K of 1,
           2 and 4, then reports of group 9, group 5, a short frame, a
           long frame and two more of group 9
saturate   a group 3 model that drives the accumulators and requantizers into
           saturation, and two reports
nomodel    two reports, sent with no model loaded
pair0      a short network whose int16 result overlaps the latent in pair 0,
           and four reports
========== ====================================================================

The testbench builds the bad model frames itself from the reference model
frame. It cuts the frame short, extends it, or rewrites the header counts
while keeping the frame length consistent with them.

Clocks and stimulus
-------------------

``clk`` runs at the period given by ``+period_ns`` (0.889 ns) and
``ring_clk`` at 4 ns, with a start offset that depends on ``+seed``. Because
the ratio of the periods is not an integer, the phase between the clocks
moves through the whole cycle in every run. Every input is driven on the
falling edge of its clock and every output is sampled on the rising edge.
While valid is low the data and last inputs carry random values. A beat that
has been offered is held until it is taken.

Checks made in every run
------------------------

* Every eigenvector beat is compared with the next expected beat, so each
  beat is checked exactly once and in report order. An ok answer comes from
  the case's ``eig.hex``. An error answer is a header alone, built from the
  report's group and tag with the expected status.
* A beat that waits for ``eig_ready`` keeps ``eig_valid`` high and its data
  and last unchanged.
* No report header is accepted while a model frame is open, while decode
  enable is clear, while an error answer waits behind a frame that is
  leaving, or when ``wld_valid`` was high in the cycle before. When a model
  and a report both wait at an idle point, the report header is never taken
  together with the model header.
* From the acceptance of a report that will be answered ok until its answer
  header appears, no model beat and no report header is accepted. The last
  16 cycles before the header are exempt, because the header may follow the
  end of the last layer by a few cycles.
* Each ring byte leaves exactly 16 ``ring_clk`` cycles after the cycle in
  which it was sampled. A recognized frame leaves with its hop count
  decremented. Bytes 1 and 2 always pass unchanged, and bytes 3 to 7 pass
  unchanged on every frame that is not claimed. An unrecognized frame passes
  unchanged. No valid byte appears without an input byte 16 cycles earlier.
* The reset rules in the next section.

Reset timing at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The edge counts below follow from the two synchronizer stages and the port
stage of the core reset, which put the core into reset at the fourth ``clk``
edge that samples ``rst_n`` low and take it out at the fourth edge that
samples it high. An edge is counted when it samples the reset low, or high
after a release.

=============================================== =========================================
Rule                                            Checked from
=============================================== =========================================
``rpt_ready`` and ``wld_ready`` low             the 4th ``clk`` edge with ``rst_n`` low
``eig_valid`` low                               the 5th ``clk`` edge with ``rst_n`` low
``rpt_ready`` and ``wld_ready`` still low       ``clk`` edges 1 to 5 after ``rst_n`` rises
a ready rises while a valid is held             by ``clk`` edge 16 after ``rst_n`` rises
``ring_out_valid`` low                          the 4th ``ring_clk`` edge with
                                                ``ring_rst_n`` low
=============================================== =========================================

The testbench acts as the stream partners. On a core reset it drops its open
report, model and eigenvector frames and restarts each stream with a header
beat. Beats that move while ``rst_n`` is low are disregarded. After a ring
reset, bytes that arrive within 3 ring cycles of the release, and bytes still
in the delay line when the reset falls, may be dropped. Any of them that do
leave must be unchanged or carry their normal output value.

Runs
----

Each run is selected by ``+test=NAME``, and the runs that use random choices
also take ``+seed=N``. A run ends with ``BENCH PASS``, or with ``BENCH FAIL``
after lines that start with ``ERROR`` and give the cycle, the report or ring
frame, the beat, and the expected and observed values. A watchdog ends a run
that exceeds its cycle allowance, and every wait has its own time-out.

============ ==================================================================
Run          Function
============ ==================================================================
workload     Loads the reference model and sends the eight reference reports
             back to back with ``eig_ready`` held high. Prints the figures
             ``report_cycles`` (the longest time in ``clk`` cycles from a
             report's header to its last eigenvector beat) and
             ``array_columns``. Fails when a report exceeds
             8,000 x 4 / COLUMNS cycles. This run gives the switching
             activity for power analysis.
backpressure Four reference reports, whose answers meet ``eig_ready`` random at
             50%, alternating every cycle starting high, alternating starting
             low, and random at 10%. The alternation starts with the first
             cycle in which the answer header is valid.
order        A model offered while a report computes waits, and the report is
             answered with the old model. A report offered together with that
             model at the idle point is decoded after the load, with the new
             group (status 0x02). A report offered during a slow load waits
             and is answered ok. At a later idle point a model is offered one
             cycle ahead of a report, so the model goes first and the report
             is answered against the new group (status 0x02).
mixed        The mixed case under random ``eig_ready`` at 30%, with the wrong
             group and framing errors answered in report order behind the
             frames that are leaving.
saturate     The saturate case.
pair0        The pair0 case, whose int16 result lies in pair 0 over the latent.
             The four reports are sent back to back. Each answer header is
             taken at once, then ``eig_ready`` is held low for 300 cycles and
             is random at 50%, so each later report is accepted and its
             codeword taken while the previous answer is unsent. Prints
             ``reports_behind_answer`` and fails unless it is 3.
nomodel      The nomodel case, then seven bad model frames: one beat short,
             header and codebook only, one beat long, 17 layers, no layers,
             289 scales and 1,025 weight words. Before each one, a good load
             is proven valid by a report of another group (status 0x02). After
             it, a report of the model's own group must answer 0x01.
ring         IDENT, CONTROL with its reserved bits, STATUS after reset, during
             a model frame, during a report and after loads, bad commands and
             bad addresses, frames for other instances (hop 1, 2 and 255),
             frames of 7 and 9 bytes, two frames one idle cycle apart, decode
             enable cleared while a report computes (the report answers, the
             next header is held, a model still loads, and setting the bit
             releases the header), and REPORTS and ERRORS after traffic and
             after a clearing write.
reset_core   ``rst_n`` alone in a report frame (78 cycles), in a model frame
             and in an eigenvector frame (minimum length), each with valid
             held across the reset, so the first beat after the reset is taken
             in the first cycle that ready allows. Decode enable is cleared
             before the third reset and must read 1 afterwards. Then a reset
             of minimum length at a random point of a load and two reports.
             After every reset the model is invalid (status 0x01) and the
             registers read their reset values.
reset_ring   ``ring_rst_n`` on byte 4 of a frame while a report computes, with
             bytes continuing across the release into a write frame that must
             not execute, tried at four offsets. Claimed frames during a core
             reset answer 0x03 with their data unchanged, and a frame begun in
             the first ring cycle after the core reset ends is executed. The
             core reset is then swept over the first 112 ``clk`` cycles of a
             claimed frame, and the ring reset over its first 28 ``ring_clk``
             cycles, each followed by a normal access.
reset_both   Both resets together at the minimum length at a random point of
             a load, a report and ring traffic, then the register reset
             values, a report with no model, and a load and report that
             answer ok.
============ ==================================================================

In the core reset sweep, a claimed frame may answer 0x00 or 0x03 depending on
where the reset falls. A frame answered 0x03 must leave its data unchanged
and, for a write, have no effect. A frame whose reply had already left when
the reset fell must answer 0x00.

Assertions in the RTL
---------------------

Two properties are internal, so they are asserted in the RTL and checked in
every run of the testbench.

======================= ================ =====================================================
Assertion               Module           Property
======================= ================ =====================================================
layer_turnaround        csid_engine      At every product layer boundary, the next layer's
                                         first operand enters the array at most 10 cycles
                                         after the previous layer's last drain capture.
softmax_turnaround      csid_engine      The same bound from a layer's last write to the first
                                         read of a softmax layer.
one_request_per_bank    csid_engine      No activation bank gets more than one request (read,
                                         write or softmax access) in a cycle.
======================= ================ =====================================================

Layers that wait on the output formatter are exempt from the turnaround
bound, because the plan makes them wait until the formatter has read the
banks that they overwrite.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over all runs and
draws mutants of the RTL. The figures are in the README with the commit that
gave them. Three mutants in control logic survive, and no port-level test
can see any of them under the specified clocks:

* the reset term of the enable of a softmax lane's reciprocal clock gate.
  The reciprocal registers have no reset, and the divider rewrites every bit
  before the normalizing pass reads them.
* the ring-side hold of the FIFO link reset shortened from three ``ring_clk``
  cycles to one. The core side leaves reset within about two ``clk`` cycles,
  and nothing enters a FIFO until a frame has been recognized, which takes at
  least three idle cycles and eight bytes.
* the reset term of the enable of a column's operand clock gate. The operand
  copies have no reset, and each is loaded before a live step reads it. The
  command proved this mutant equivalent while the column had one operand
  register, and its proof on the eight copies was undecided within the time
  allowed.

On release 1.3's RTL (``eco/lp_power.patch`` applied) the draw is the same,
and in run 018's sign-off of ``csid_lp_recovered`` the command set the third
one aside, since all it changes is what the operand registers hold while
their column is idle; the first two survive there too.

On release 2.0's RTL the draw also takes the write enable of the third
lane's shift of the drain scales in the layer writer (the shift of
``drain_scales[2]`` from ``drain_scales[3]`` on column-scale drains), and
inverts it. It survives, and no case can show it while the array has three
columns: a tile's third column takes its scale from the second lane at the
first drain, before the third lane first shifts, and the next tile's copy
loads every lane again. In all eleven runs every first drain follows its
copy by one cycle and the three drains are consecutive (4,256 column-scale
tiles), and a copy of the writer with the mutant beside the original never
gave a real column another scale. Yosys's induction proved the same on the
writer alone, with the drain flags and the RTL's assertions on the tile
spacing and the record queue assumed, and found a difference for the
second lane, or at four columns. That harness is not kept in the
repository. Mutant 97 of the sign-off command's draw for
``signoff/csid_1250.toml`` is this one, and the other two survivors there
are the softmax reciprocal gate's reset term and the link reset hold.

The testbench is locked, so a better test can only be another entry of the
``bench`` list in ``design.json``. Twenty such runs were tried by hand with
each of the three mutants switched on, on the mutant build of the sign-off
command's check of commit 81d03ed (whose RTL and testbench are those of
this commit): ``reset_ring``, ``reset_both``, ``reset_core`` and ``ring``,
each with seeds 1, 2, 3, 7 and 11. All sixty runs passed, since the bench's
reset sweeps do not depend on the seed, so no entry was added and the three
stay listed as survivors.

The scale table's last entries and the writer's scale fetch for short tiles
were first reached by no case. The mixed case's model was extended for them.

Netlist and reset checks
------------------------

Two simulations of the project's own cover what the sign-off command does
not. ``make xcheck`` converts the RTL to plain Verilog and runs it in Icarus
with four-state values from an unknown start. After ``rst_n`` and
``ring_rst_n`` have been held for their minimum lengths, no control output
(``rpt_ready``, ``wld_ready``, ``eig_valid``, ``ring_out_valid``) may be
unknown. ``make xcheck-fails`` runs the same check on a copy of the skid
buffer whose valid keeps its state through reset, and passes only when the
check reports the unknown ``eig_valid``.

``make scan-shift`` shifts a pattern through each of the nine chains of a
placed or routed database, simulated in Verilator from the kit's cell
models, and ``make scan-shift-fails`` passes only when a chain list with one
flop left out is caught.

Release 2.0 checks
------------------

Release 2.0 changes the status counters, the requantizer lane and the
softmax exponent front for timing at 800 ps. The locked testbench and the
unit benches run on its RTL, and three checks of the project's own compare
it with release 1.3 or hold the turnaround to the plan.

=========================== ================================================================
Target                      Check
=========================== ================================================================
``csr-equiv``               Yosys pairs the registers of release 1.3's and release 2.0's
                            ``csid_csr`` by name and proves them equal by induction.
                            ``csr-equiv-fails`` passes only when a copy whose error counter
                            steps by two is not proved.
``r5-requant-equiv``        The old and the new requantizer lane side by side in Verilator,
                            compared in every cycle after both have loaded each stage once:
                            every shift against corner values of the accumulator and the
                            multiplier, then 16 million random cycles with ties and the
                            int8 and int16 limits weighted, random enables, scan enable and
                            resets. ``r5-requant-equiv-fails`` passes only when copies of
                            the new lane without the tie rule, or with the int8 limit one
                            bit late, fail.
``turnaround-check``        A monitor bound into ``csid_engine`` with the locked bench
                            measures each layer boundary from the drain register holding
                            the last real column to the array operand register holding the
                            next layer's first operand, and for a softmax layer to its first
                            read word. Every run must pass with no boundary over 10 cycles
                            and at least one checked, on release 1.3's and release 2.0's
                            RTL, and each copy of ``tests/turnaround`` must be flagged.
``turnaround-margin``       The RTL's own assertions on the same two copies. It fails, and
                            is listed in ``signoff/pending``.
=========================== ================================================================

The requantizer lanes are not proved equal. A miter of the whole lane was
undecided after 5 minutes, and, with the lanes cut at their registers, the
rounding stage and the sum stage were proved equal by ABC's ``&cec`` while
the 24 x 16 product was undecided by every method tried within 20 minutes
(``&acec``, ``&polyn``, case splits on the multiplier). The comparison bench
is what stands.

The copies of ``tests/turnaround`` add one register ahead of the operand
router and one after the requantizer, each with its control delayed to
match, so that the bench's answers still pass. The RTL's assertions add the
operand path as a constant of 5 cycles and count from the last drain slot
even when it holds a padded column, so they miss the first copy and catch
the second only in the mixed run. The monitor reads, on both releases:

================================ ========== ======
Boundary                         Boundaries Cycles
================================ ========== ======
conv3 to conv3                   22         10
conv3 to matmul                  27         10
matmul to matmul, padded column  111        10
matmul to matmul, full tile      9          10
matmul to softmax                27         10
softmax to matmul                27         7
================================ ========== ======

No boundary in the bench waits on the formatter, and the bench has no
softmax to conv3, softmax to softmax or conv3 to softmax boundary.

Running
-------

The sign-off command builds the testbench with Verilator and runs every entry
of the ``bench`` list in ``design.json`` from the repository root::

    signoff run signoff/csid.toml --only design,bench

One run can also be built and started by hand::

    verilator --binary --timing -Wno-fatal --top-module csid_tb -Mdir build/tb \
        $(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
    build/tb/Vcsid_tb +test=reset_ring +seed=4 +period_ns=0.889
