Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through the plan later. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Bench runs are named by their plusargs, and the RTL
assertions are listed in the verification document. The last column says
whether the cover has been run on the current design, and with what result.
Bench results are from ``signoff run signoff/csid.toml --only
lock,design,bench``, and unit results from ``make unit``, on the commit that
last changed this table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Result
   * - R1
     - With operands skewed along both rows and columns, PE (r, c) finished
       r + c cycles after PE (0, 0). A result word waited 7 cycles for its
       last lane, and the next layer's row skew added 7 more, so every layer
       boundary took 17 cycles against the limit of 10.
     - serious
     - Row operands enter column 0 together and move right, and each column
       operand is delayed by its column index and loaded into its 8 PEs in
       the same cycle, each PE holding its own copy. A column's 8 lanes
       finish together and drain as one word.
     - RTL assertion of at most 10 cycles at every layer boundary, over
       ``test=workload``; placed timing of the broadcast stage
     - assertion held in every bench run; routed setup met at SS in the
       sign-off runs of run 014, of ``csid`` and of the recovered database,
       on a route with no violation, and again in run 016's ``make
       signoff`` from a clean checkout (+6.5 ps at SS in both)
   * - R2
     - A registered ``eig_ready`` told the output stage of a transfer one
       cycle late, so a beat was sent twice or lost when the precoder
       stalled.
     - serious
     - ``eig_ready`` drives the output register's load enable directly, with
       a two-entry skid buffer behind it.
     - ``test=backpressure`` (random, and alternating every cycle in both
       phases); the ``eig_`` port budget at sign-off
     - pass
   * - R3
     - A model arriving during a report rewrote the weights and descriptors
       in use, a report during a load ran on a half-written model, a bad
       model frame was accepted, and a report after reset ran on reset
       descriptors.
     - serious
     - A model-valid flag set only by a complete in-limit frame and cleared
       by reset and by a model header. No report header during a load, no
       model beat while a report computes, and the model first at an idle
       point.
     - ``test=order``, ``test=nomodel``, ``test=reset_core``
     - pass
   * - R4
     - With ``rpt_valid`` high as ``rst_n`` fell, ``rpt_ready`` was still
       high at the edge where the capture flops reset, so a beat was lost.
       Gated configuration flops never saw their synchronous reset.
     - serious
     - Both resets are asserted and released through ``csid_sync``. Ready
       falls one cycle before the logic enters reset and rises one cycle
       after it leaves. Every clock gate is forced open during reset, and
       the minimum reset lengths are derived in the interface.
     - ``test=reset_core``, ``test=reset_ring``, ``test=reset_both``; the
       four-state reset simulation
     - pass, and the four-state run passes
   * - R5
     - A frame claimed at hop count 0 was forwarded still at 0, so later
       instances executed it too. After a ring reset in mid-frame, a data
       byte was taken as a hop count.
     - serious
     - Every instance decrements the hop count. Frames are eight bytes with
       an idle cycle between them, and bytes are ignored after a reset or a
       bad frame until an idle cycle. A claimed frame gets status 0x03 while
       the core is in reset.
     - ``test=ring``, ``test=reset_ring``
     - pass
   * - R6
     - A bad report could be answered ahead of an earlier report's frame,
       and a run of bad reports under backpressure needed an unbounded
       queue.
     - minor
     - Answers leave in report order. At most one error answer waits, and
       no report header is accepted meanwhile.
     - ``test=mixed`` under ``eig_ready`` backpressure
     - failed once (an answer in the output stage counted as sent), fixed, then pass
   * - R7
     - The next layer's first reads met the previous layer's last writes in
       the same banks (scores after the V projection, softmax into P x V).
     - serious
     - Layers run one after another: the next layer's first read is issued
       no earlier than the cycle after the previous layer's last write, so a
       bank never sees a read and a write in one cycle. This replaces the
       plan's bubble insertion, and costs at most the turnaround per layer.
     - RTL assertion of one access per bank per cycle, over every bench run
     - pass
   * - R8
     - The reference network needs 260 scale entries against 256 planned,
       and the transposed V projection needs 8 scales in one drained word.
     - serious
     - 288 scale entries, and a per-lane scale set loaded during each tile
       for layers whose scale follows the row.
     - ``test=workload`` against the reference model, bit for bit
     - pass
   * - R9
     - At 6 columns a tile of keys straddled two words, needing three reads
       of one pair in a cycle.
     - serious
     - Weight column operands come from a 16-byte window over two
       consecutive words in different weight banks. Activation column tiles
       are aligned to words and padded with zero flags.
     - ``test=workload`` at the chosen COLUMNS; unit runs of the engine at
       COLUMNS 3 to 6
     - pass at 3; engine unit runs pass at 3 to 6
   * - R10
     - The southwest quarter started near 80% utilization while the bands
       beside the macro arms held little.
     - serious
     - Configuration, model loader and ring go south of the weight arm, and
       report input, softmax and formatter north of the activation arm.
     - the floorplan check's density by region on the placed design, and
       the placed layout picture
     - closed: the finding's case, the southwest quarter far above the
       average while the bands beside the arms held little, no longer
       stands. Run 012 places at 0.66 over the whole L, and the floorplan
       check's reading of run 016's placement gives every region 52.3 to
       55.1% cell area of its rows (southwest quarter 55.1%). The fix's
       bands are not built: the units are spread, with 24.5% of the
       configuration registers' area in the band south of the weight arm,
       0% of the formatter's in the band north of the activation arm and
       4.2% of the array's in the southwest quarter. Run 017 held the units
       to their bands by regions, which the placer treats as fences: the
       configuration registers (3,058 um2) took the south band to 69.1%
       before the tree, the north band held 25.7%, and the repair after
       placement crashed. The plan's floorplan section now says where the
       units lie as built.
   * - R11
     - The unit estimates were low, near 61,000 cells at 4 columns.
     - minor
     - COLUMNS is set from the first synthesis's cell count.
     - the first synthesis's count by unit, in the run records
     - open
   * - R12
     - The SRAM clock taken 70 ps early leaves about 6 ps of macro input hold
       at FF.
     - minor
     - Macro input hold is tracked as its own budget from clock tree
       synthesis on.
     - hold at FF on macro pins in every report from the clock tree on
     - met on every macro pin in the sign-off runs of run 014, of
       ``csid`` and of the recovered database, routed with extracted
       parasitics, and again in run 016 from a clean checkout, with the
       SRAM clock pins on buffers of their own (the worst hold at FF,
       +5.9 ps, is at ``u_abank3.read_done``, a register beside the macro)

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Result
   * - S1
     - With reports back to back and a model waiting, "accepted" could mean
       transferred at the port or taken from the skid buffer. One reading
       starves the model, the other answers a transferred report with a
       wrong-group error.
     - serious
     - A report is accepted when its header transfers. At an idle point with
       ``wld_valid`` high in the cycle before no header is accepted, so the
       model waits for one report at most, and every accepted report is
       decoded with the model valid at its acceptance.
     - ``test=order``, and the check on ``wld_valid`` before every report
       header in every run
     - pass on the RTL of releases 1.3 and 2.0, and in the bench check of
       both sign-off runs of release 1.3 in run 023; release 1.2's RTL,
       without ``eco/report_order.patch``, fails the order run
   * - S2
     - A network with one conv layer leaves its int16 result in pair 0,
       where the next report's latent goes. With ``eig_ready`` low early in
       the frame, the dequantizer overwrote unsent results.
     - serious
     - The dequantizer, and every layer, waits while the output formatter
       still has to read the pair that it writes.
     - a bench run with a network whose result lies in pair 0, under
       ``eig_ready`` backpressure
     - pass; an early dequantizer write is not caught, because the formatter reads the overlapping words first
   * - S3
     - A core reset in mid-frame left the precoder inside an old frame and
       the uplink decoder in the middle of a report, so a codeword beat was
       read as a header.
     - serious
     - A core reset abandons the open frame on all three streams, and each
       partner restarts with a header. The interface states this as part of
       the reset's effect.
     - ``test=reset_core``, with resets inside report, model and
       eigenvector frames
     - pass
   * - S4
     - The effect of clearing decode enable, and its reset value, were not
       specified. One reading stalls an accepted report, so that a model
       load waits forever.
     - serious
     - Decode enable resets to 1. Clearing it holds new report headers at
       the port and lets accepted reports finish. Model frames still load.
     - ``test=ring``
     - pass

Changes after synthesis and placement
-------------------------------------

These changes to the plan were worked through the same way: the case that
failed, and what covers the change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Result
   * - C1
     - The softmax unit with eight full lanes synthesized to about 23,000
       cells against an estimate of 6,000, for a layer that takes about 2%
       of a report's cycles.
     - minor
     - Eight query lanes keep the maxima and sums, and two exponent units,
       normalizers and dividers are shared over them. The reference shape
       takes 427 cycles instead of 138.
     - softmax unit runs against the model; ``test=workload`` report cycles
       against the bound
     - pass, 7,412 cycles against 10,666
   * - C2
     - The column multiplexer of the per-PE shadow registers sat in front of
       the requantizer's first multiply stage, the worst placed path at
       -424 ps; the tile-first clear sat ahead of the accumulator's adder.
     - serious
     - One drain register per row takes the finishing column's
       accumulators in the cycle after its last step, as the shadow copy
       did, and a carry flag masks the accumulator out of the adder on the
       next tile's first step. The drain at the array's port comes one
       cycle later than in the first drain design, whose path through the
       adder failed by 110 ps at a routable placement density, and the
       turnaround still counts 10 cycles from the drain capture.
     - array unit runs at 3 to 6 columns; the turnaround assertion over
       every bench run; placed timing
     - pass in simulation; placed timing in the run records
   * - C3
     - The 288-entry scale select missed the cycle by 114 ps after
       placement.
     - minor
     - The scale table is read in two cycles. The writer waits one more
       cycle, and tiles start at least one cycle further apart, which the
       reference network never reaches.
     - engine unit runs; the mixed case's layers with K of 1, 2 and 4
     - pass

Speed grade 1.25 GHz, targets
-----------------------------

The targets of release 2.0 (800 ps, the port budgets as shares of the
period, 1.78 mW a macro) were worked through against the plan as built and
the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Result
   * - T1
     - The speed grade's baseline was release 1.2's placed setup, but
       release 2.0 is a fresh synthesis, and the one fresh synthesis of
       release 1.3's RTL placed at -385.8 ps at 889 ps against release
       1.2's -78.8, with a drain multiplexer over 180 um from its register.
       An RTL change judged at placement would measure the placement's
       swing.
     - serious
     - Find and fix the cause in the flow before any RTL change. The
       resizer put the buffers of nets that run round the notch into the
       notch, and legalization moved them up to 110 um; the flow now pulls
       every cell outside the rows back before legalization.
     - run 020: both netlists placed at 889 ps, and the fresh netlist at
       800 ps through the tree
     - release 1.3's fresh netlist -135.1 ps against release 1.2's -79.9
       ps, from -385.8 against -80.5; the rest of the gap is listed in
       run 020. At 800 ps a change of about a hundred cells then tore
       three PE accumulate loops (-247.6 ps); with each PE placed as a
       cluster first the same netlist placed at +13.4 ps (run 022), on
       that one netlist only
   * - T2
     - At the same cycles a report's energy barely moves with the clock,
       so a goal 10% over release 1.3's 2,294.0 nJ gave back 78% of what
       release 1.3 saved outside the SRAMs.
     - moderate
     - The goal is 5% over release 1.3: 2,409 nJ.
     - the goal in ``signoff/csid_1250_recovered.toml``
     - set; not yet run
   * - T3
     - The PE accumulate loop has no stage to spare at 800 ps, and a Vt
       swap in it cannot be bought back.
     - minor
     - The recovery leaves the loop's cells in their flavour: every cell
       on a path from a PE's accumulator or carry register back to an
       accumulator input, about 345 cells a PE.
     - the recovery's log on release 2.0's database
     - in the flow (``RECOVER_KEEP_LOOPS``); not yet run on a routed
       database
   * - T4
     - The port-register bound falls to 40 ps. The swap stage's port step
       read SS alone at a 25 ps target, the formatter's ``in_ready`` came
       2.8 ps later at FF, and run 018 showed a 7.8 ps gap between the
       flow's reading and the sign-off's, leaving about 4 ps.
     - moderate
     - The port step reads SS and FF, each against its own mean, and keeps
       a swap only while both worst slacks stay at the stage's own targets.
     - the swap stage on release 1.3's routed database with both corners
       read
     - in_ready from +26.3 to +23.8 ps at FF, the latest port register
       +16.2 ps at SS; run 021's table

Speed grade 1.25 GHz, plan
--------------------------

The plan's section on the speed grade was worked through against the
requirements and the plan alone: the turnaround cycle by cycle, the port
paths, the SRAM path behind its clock gate, the PE loop, the requantizer's
stages, the softmax and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Result
   * - G1
     - Removing the operand router's register to pay for a fourth
       requantizer stage takes away the registered enables of the array's
       operand clock gates. The zero flags would run from the read
       registers in the macro arms across the L into clock-gate enables,
       on a class already at -39.3 ps.
     - serious
     - The router's register stays. The requantizer keeps three stages,
       balanced by logic (G3), so no stage needs paying for.
     - placement at 800 ps of the balanced requantizer (run 020)
     - closed; turnaround unchanged
   * - G2
     - Clearing the product register takes ``product_live`` out of the
       loop, but the carry flag drives 24 AND gates into the same adder, so
       the worst path moves to it.
     - serious
     - The product register is not cleared. Four kept copies of each flag
       were tried and left the loop at -227.9 ps, since the flag's buffer
       was 47 ps of a path set by the flat mapping of the adder and
       saturation. Each PE is mapped on its own instead.
     - placement at 800 ps, the accumulator class against the baseline's
       -136.8 ps (run 020)
     - -12.6 ps with the PE mapped on its own
   * - G3
     - A fourth requantizer stage that only splits the multiply relieves
       the first stage alone. The sum (-68.0 ps) and the rounding stage
       (-62.0 ps) stay past the target.
     - moderate
     - Three stages balanced by logic: a carry-save Booth product with the
       shift as one-hot fields, the product plus the rounding half, and a
       shift that rounds by itself with saturation beside it. Each lane is
       mapped on its own.
     - placement at 800 ps of the three requantizer classes (run 020)
     - requantizer's worst class +22.7 ps; block at -67.6 ps placed
   * - G4
     - A product register cleared after its last live step needs a
       priority over the next tile's first live step and a reset state.
     - minor
     - Moot: the product register is not cleared (G2).
     - none needed
     - closed
   * - G5
     - The inside port budgets at 800 ps left out the 5% derate, and came
       16 to 22 ps high.
     - minor
     - The table gives 431, 317 and 470 ps.
     - the sign-off's port budgets on release 2.0's database
     - plan corrected
   * - G6
     - ``rpt_ready`` and ``wld_ready`` had no budget in the table.
     - minor
     - Both are driven from registers with their port's share, 320 and
       440 ps outside. The SDC already sets them.
     - the sign-off's port budgets
     - plan corrected
   * - G7
     - The turnaround assertion counts to the cycle in which the operand
       is held, so one more register on the chain might pass it.
     - minor
     - The assertion binds release 2.0 unchanged. Two copies of release
       2.0's RTL each add one register on the chain with the function
       kept, one ahead of the operand router and one after the
       requantizer, and the locked bench passes on both. The RTL's
       assertions miss the operand register, since they add the operand
       path as a constant of 5 cycles, and catch the write register only
       in the mixed run, since elsewhere the last tile of a layer ends in
       a padded column, from which they count. A monitor bound into
       ``csid_engine`` with the locked bench measures each boundary from
       the drain of the last real column to the operand register.
     - ``make turnaround-margin`` (the assertions) and ``make
       turnaround-check`` (the monitor)
     - the assertions' miss is listed; the monitor reads 10 cycles at all
       196 product boundaries of the bench on releases 1.3 and 2.0 and
       flags both copies at 11
   * - G8
     - The section did not say where release 2.0's RTL lives while
       ``rtl/`` stays frozen for the 1.125 GHz builds.
     - moderate
     - Release 2.0's changes are a patch on release 1.3's RTL, applied by
       make to a copy, with sign-off configurations of their own.
     - ``make grade-rtl``, ``signoff/csid_1250.toml``
     - plan corrected
   * - G9
     - The interface gives ``clk`` as 889 ps only.
     - minor
     - The interface gives the period of each grade.
     - none needed
     - interface corrected
   * - G10
     - The grid is kept without an IR figure at 1.78 mW a macro.
     - minor
     - The grid stands if the sign-off's IR check passes on release 2.0's
       database; release 1.3 read 1.37%, under the 1.80% at which the
       higher power reaches 2%.
     - the sign-off's IR check on release 2.0's database
     - not yet run
   * - G11
     - The drain register's class (-44.0 ps) had no change.
     - minor
     - It is traded against the requantizer's first stage by useful skew.
     - placement and the tree at 800 ps
     - open
   * - G12
     - The recovery's reason for leaving the loop alone claimed it was the
       only path without a spare stage.
     - minor
     - Reason corrected; the recovery keeps its margins on every path.
     - none needed
     - plan corrected
