018 Release 1.3: power ECO
==========================

Release 1.3 is to draw at least 10% less power and workload energy than
release 1.2's leakage-recovered database, on the same workload at 889 ps,
with every target of the specification still met. Release 1.2's figures, from
its sign-off in run 016 (commit 7192b95, ``runs/signoff.csv``), are
67.1456 mW and 3,515.94 nJ over 52,362.989 ns for ``csid_recovered``, and
67.40 mW and 3,529.5 nJ for ``csid``; the goals in
``signoff/csid_lp_recovered.toml`` are therefore 60.431 mW and 3,164.349 nJ,
in no more than 7,412 cycles for a report.

The SRAMs' power comes from the fakeram Liberty view, which is typical only,
charges 1.345 pJ on every edge of the clock pin whatever ``ce_in`` is, and
leaks 129 uW a macro. Every figure below that contains it is an estimate, and
the SRAM clocking's share of each saving is given apart.

Where release 1.2's power went
------------------------------

Read from run 016's sign-off (``power/instances.tsv`` and the workload
activity that the command wrote, test=workload, TT), with the 1.6 mW a macro
of the locked limits added:

============================== ======= =========================================
Part                           mW      Cause found in the activity
============================== ======= =========================================
SRAMs, Liberty                 25.29   3.03 mW a macro from clock-pin edges on
                                       every cycle; the enables are high on
                                       21.9% to 34.6% of the cycles
SRAMs, allowance               12.80   fixed by the limits
clock tree                     9.55    the tree's BUFx12f, above and below the
                                       clock gates
sequential                     8.07    the configuration registers' 7,648 gated
                                       flops 2.5 mW, almost all internal power
                                       of data pins with 5.6e8 transitions a
                                       second (0.5 a cycle) while their outputs
                                       had 4.0e5
combinational                  11.69   in the configuration unit 2.55 mW at
                                       the tree stage, 2.05 of which fell with
                                       its registers' data (below)
leakage                        1.27    1.03 of it the SRAMs' typical view
============================== ======= =========================================

The configuration registers' data pins all hang on the model loader's skid
register, which loaded the model port on every cycle. The bench drives
random words on the report and model ports while they are idle, so that
register, and the report input's, took a new word on every cycle whether a
word arrived or not.

Changes
-------

``eco/lp_power.patch`` (applied by ``make lp-rtl`` to a copy of ``rtl/``):

- ``csid_skid``: the main register loads only with a word to take
  (``load_main & (spare_valid | take)``). In the report input and the model
  loader, whose output is always ready, that is the word's arrival; in the
  formatter's output skid it narrows the load enable of its clock gate.
- ``csid_sram_256x64``: the macro's clock passes through a clock gate of its
  own, opened by the registered macro enable that drives ``ce_in``.

On the patched RTL the sign-off command's function group passed
(``build/signoff/lp_function``): bench 15 of 15 runs, report 7,412 cycles
as before, lines 99.3% and branches 97.6%, mutants 30 of 30 and 18 of 20 in
control logic (release 1.2: 17 of 20). The four-state reset simulation and
its bad case passed on the patched RTL (``make lp-xcheck lp-xcheck-fails``).

Attempt 1, resynthesis (commit a2a8d4e). The patched RTL synthesized to a
netlist whose mapping differs throughout from release 1.2's (cell area
14,531 against 14,676 um2, other counts of every common cell), and its
placement and tree came out far slower:

============================ ===================== ======================
Stage, at SS                 release 1.2 (run 016) attempt 1
============================ ===================== ======================
placed, setup                -78.8 ps, TNS -3.2 ns -385.8 ps, TNS -11.6 ns
tree's register mean         472.4 ps              537.6 ps
after the tree and repair    -56.4 ps, TNS -0.2 ns -121.8 ps, TNS -14.2 ns
============================ ===================== ======================

The worst path ran from the array's ``accumulate_last`` through a drain
multiplexer placed over 180 um from its register. The run was stopped in the closure stage.

Attempt 2, ECO on the frozen placement (commit 81d03ed). As the plan's RTL
freeze asks of a change to the function, ``flow/scripts/eco_power.tcl``
makes the patch's logic in cells on release 1.2's placed database: eight
ICGs on the macros' clock pins, opened by the nets that drive ``ce_in``; a
clock gate for each of the report and model skid registers, opened by
valid & ready (an inverter and an AND2 each); and a NAND2 and an AND2 that
reopen the formatter's output gate on ``load_main & (spare_valid | take)``,
with the netlist's own ``~take``. The 16 cells were legalized alone, every
other cell held in place. The resynthesized netlist of the patched RTL is
the sign-off's reference, and on the ECO's placed database the command's
equivalence check proved the two equal (6 of 6 items), its rtl check matched
it to the patched RTL (989 of 50,537 compare points on 20,000 random
cycles, the rest by proof) and its structure check passed.

The tree stage hangs each macro's gate, resized to ICGx8DC, beside the
macro's clock pin in place of the tap buffer of release 1.2 (at the slow
corner's Liberty, 32 ps delay and 38 ps slew into 25 fF, where the
synthesized ICGx1 gives 131 and 268 ps).

Stages
------

============================== ===================================================
Stage                          figures
============================== ===================================================
tree                           register mean 438.0 ps at SS (472.4 in run 016);
                               after repair -28.0 ps, 13 endpoints (-52.9, 9)
closure stage                  setup +0.1 ps, hold +9.1 ps (-5.0 and +9.2);
                               port registers -19.1 to +46.6 ps at placement
                               estimates, over the bound on one leaf of the
                               formatter's control registers
global route and its repair    setup -3.2 ps, hold +6.4 ps (-2.7 and +2.3)
ECO on the first route's wires port registers -19.5 to +19.9 ps; setup +10.8 ps,
                               hold +10.0 ps with the changed nets unextracted
                               (+1.0 and +10.0)
============================== ===================================================

The tree stage's late leaf at placement estimates led to a change of the
ECO for release 1.3 (commit c2071de, ``ECO_LATE_LEAF_HOIST=1``): a plain
clock leaf behind late port registers is taken up a level as a clock gate
is. On the tree's database that took the formatter's registers from +46.6
to -1.9 to +4.7 ps; on the routed wires no register was late beyond 20 ps,
so the ECO moved none.

Power at the tree stage
-----------------------

``scripts/power_reading.py`` on the tree-stage databases of run 016 and of
attempt 2, each with the workload activity that the sign-off command wrote
for its netlist, at placement parasitics (TT):

====================  ===========  ============  =======
part                  release 1.2  release 1.3   change
====================  ===========  ============  =======
SRAMs, Liberty        25.25        7.68          -17.57
SRAMs, allowance      12.80        12.80         0.00
clock tree            9.42         8.75          -0.67
clock gates           0.37         0.42          +0.05
sequential            8.18         5.30          -2.89
combinational         12.18        9.55          -2.63
total                 68.20        44.49         -23.71
====================  ===========  ============  =======

By unit, the configuration unit fell from 5.99 to 1.44 mW (its flops from
3.30 to 0.80, its gates from 2.55 to 0.50), the model loader from 0.62 to
0.21 and the report input from 0.19 to 0.05; the SRAM wrappers' gates lost
0.33 mW with the tap buffers that the macro clock gates replaced; the array,
requantizer, softmax, router and sequencer changed by 0.01 mW or less. Of the
23.71 mW, 17.57 are the SRAMs' clock pins in the fakeram model (an
estimate); the other 6.14 mW (9.0% of release 1.2's total) come from the
skid registers and what they drive, and from the tree.

Of the tree's 8.75 mW, 5.95 mW are its 546 buffers and inverters above the
clock gates, which toggle on every cycle, and 2.70 mW the 3,235 below them.

The reading fails on a bad input: with an empty activity file it stopped
with "the workload activity covers 0 of 404305 pins".

Route and sign-off
------------------

The first route of the ECO's database took 28.7 minutes on 12 threads, and
the ECO's route 97 minutes (7 passes to 0 violations, peak 39.8 GB). The
swap stage ended at setup +10.1 ps and hold +5.1 ps.

``csid_lp``'s sign-off of that database (``signoff/csid_lp.toml``) failed
one item, the port skew at SS::

    fail port_skew/func/SS/clk: 0.045664 ns (at most 0.04445), u_formatter.u_output.in_ready$_SDFF_PP0_/CLK at 0.4624, mean 0.4167; 1 of 227 port registers over

The ECO's own reading on the first route's wires had given +19.9 ps at
most, and the swap stage's session read that register at +37.9 ps: the
flow's readings of port skew on a routed database ran 8 to 26 ps early
against sign-off's here, and the cause is not established. Commit b0c7f63
gives release 1.3's swap stage a step for late port registers
(``SWAP_PORT_TARGET=25``): the clock buffers above a port register later
than 25 ps after the mean take faster twins of their footprint, leaf first,
while neither worst slack falls. On the same route it swapped 8 buffers and
took the six late port registers from up to +41.5 ps to +23.3 ps at most
in its own reading, at setup +10.1 ps and hold +5.7 ps. The finishing
stage, the views, the recovery and both sign-off runs then ran again on
that database.

The recovered database, release 1.3, passed::

    SIGNOFF PASS csid_lp_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with its three goals met (``goals 5 of 5``, the locked limits' two among
them). Its figures (``build/signoff/csid_lp_recovered/report.json``,
recorded in ``runs/signoff.csv``):

============================== ========================= ==========================
Figure                         release 1.3               release 1.2 (run 016)
============================== ========================= ==========================
power at TT, workload          43.81 mW (-34.8%)         67.15 mW
workload energy                2,294.0 nJ (-34.8%)       3,515.9 nJ
  SRAMs (Liberty + allowance)  20.52 mW                  38.09 mW
  clock network                8.98 mW                   9.55 mW
  sequential                   5.25 mW                   8.11 mW
  combinational                9.07 mW                   11.39 mW
  leakage                      1.24 mW                   1.24 mW
report cycles                  7,412                     7,412
setup at SS                    +10.2 ps                  +6.5 ps
hold at FF / SS                +7.9 ps / +17.1 ps        +6.7 ps / +19.5 ps
shift setup at SS              +246.7 ps                 +229.3 ps
port registers                 26.3 ps from the mean     24.6 ps
clock-pin slew at TT           43.1 ps                   41.1 ps
IR drop                        1.37%                     1.58%
routing, DRC, LVS              0 violations, clean       0 violations, clean
cells                          113,433, RVT 31.0%,       114,263, RVT 31.0%,
                               SLVT 7.4%                 SLVT 7.0%
============================== ========================= ==========================

Of the 23.34 mW saved, 17.57 mW (75%) are the SRAMs' clock-pin energy in
the fakeram model, an estimate: a real SRAM draws less on a cycle without an
access than this model charges, so on silicon that share of the saving would
be smaller. The other 5.77 mW (8.6% of release 1.2's power) come from the
skid registers and what they drive and from the tree. The reading of one's
own on the two recovered databases, each with its sign-off activity and
routed parasitics, gave 67.06 and 43.74 mW, with the same split by part as
at the tree stage (configuration unit 5.67 to 1.38 mW, model loader 0.61 to
0.20, report input 0.18 to 0.05, clock tree 9.18 to 8.56).

``csid_lp``'s sign-off of the second database was stopped by the machine's
memory: with the recovered sign-off and the reading of one's own beside it,
the kernel killed its process (16 GB) after 25 checks had passed, clocks
among them, and before mutants and rtl reported. Those two passed in the
recovered run on the same logic. ``csid_lp``'s own verdict is therefore not
in this record, nor the project's checks that ``make signoff`` runs after it
on the final database (scan shift, four-state reset, floorplan, Vt mix of
``csid_lp``), which were run by hand as listed below.

The project's own checks on release 1.3, run by hand after the sign-off:
the scan shift through all nine chains on ``csid_lp``'s final database
(``SCAN PASS 2288 bits checked``) and its bad-chain case (caught), once
``scripts/scan_shift.sh`` had models of the ICGx8DC gates (its first try
stopped on the missing module); the four-state reset simulation of the
patched RTL and its bad case (caught); the floorplan check on the ECO's
placed database (``check_floorplan: 0 failures``) and its bad case (8
failures); the Vt mix of ``csid_lp`` (SLVT 7.9%, RVT 0.9% of 113,433 cells)
and of the recovered database (SLVT 7.4%, RVT 31.0%, at least 30%), and the
bad cases of both bounds. ``make leakage-report`` on the pair: the
standard cells' leakage at TT fell from 240.4 to 209.1 uW with the
recovery (1,271.6 to 1,240.3 uW with the SRAMs' typical view).

Pictures
--------

.. image:: 018_routed.png
   :width: 480
   :alt: routed layout of release 1.3, M1 to M5

The routed database of release 1.3 before recovery (``scripts/gds_picture.py``
on ``6_final.gds``, layers M1 to M5); the recovery keeps every wire.

What is open
------------

- ``make lp-release-signoff`` has not run from a clean checkout: this run
  took its stages one at a time, restarted from the tree stage after the
  ECO script's first fix and from the swap stage after the port-skew step.
- ``csid_lp``'s own sign-off verdict, lost to the memory limit (above).
- The flow's port-skew readings on a routed database differ from sign-off's
  by up to 26 ps; the swap stage's margin of 25 ps against the 44.45 ps
  bound stands in for a correlation.
- The SRAM share of the saving rests on the fakeram model's power.
- CI still runs the function checks on release 1.2's RTL.
