005 The drain path: carry select, a fence and per-module mapping
===============================================================

Run 004 left the array's drain path at -119.3 ps after placement. This run
tried three fixes for it, each judged after ``make place`` (8 threads) with
the placed-timing report of the flow. The one that was kept maps the PE and
the requantizer and softmax lanes in ABC one module at a time. The drain path
itself is still open.

The path
--------

The report of the first placement of the session (netlist of 98,881 cells)
shows both halves of the problem::

    placed: setup WNS -159.4 ps, TNS -6118.2 ps at the slow corner
    placed: u_engine.u_array, 96 failing endpoints, worst -159.4 ps from
      u_engine.u_array.g_column[0].g_pe[6].u_pe.accumulator[1]$_SDFF_PP0_/QN
      to u_engine.u_array.drain_data[155]$_DFFE_PP_/D

About 740 ps of logic (the add, saturation and column select, twenty gates
deep) reach an ``INVx1`` that drives 29 fF, and then 250 ps of wire and one
buffer reach the drain register. The array lies in a strip 150 um long under
the weight arm, and the requantizer lies under the activation arm, about
120 um away, so the drain register sits on a long wire whichever end it is
placed at.

Carry select in the PE
----------------------

The PE was rewritten to add the low 16 bits while the high 8 bits were formed
as -1, 0 and +1 from the accumulator register, with the product register
cleared after its last live step so that no mask sits in front of the adder.
The array unit test and the bench passed with it. Alone in OpenSTA (slow
corner, no wire) the sum output came 54 ps earlier than with the
committed PE (512 ps against 566 ps). Placed, the same netlist gave -159.4 ps
with flat mapping and -277.7 ps with per-module mapping, against -141.4 ps for
the committed PE with per-module mapping. The placed figure moves by more
than 100 ps between netlists that differ in this one unit, so the saving is
lost in the wire, and the rewrite was not kept. It also added a mutant that
no port-level test can see (the sign term of the negative overflow test).

A fence for the array and the requantizer
-----------------------------------------

A region at the corner between the two bank arms held the array and the
requantizer, with every gate that feeds only them (43,373 cells, 5,195 um2).
Global placement first stopped on the region::

    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density -1.4000.
    [ERROR GPL-0307] RePlAce divergence detected

The placer counts every placement blockage of the core, here the notch's,
against a region's free area (12,438 um2 against a region of 8,383 um2).
With the blockage made transparent during global placement, both units came
out inside the fence, but stretched across it: one PE's registers spanned
42 um and one requantizer lane 64 um in height, against 23 um and 33 um
unfenced.

========================  =================  ==================
Fence density             setup WNS          setup TNS
========================  =================  ==================
none                      -159.4 ps          -6.1 ns
0.55                      -809.3 ps          -262.2 ns
0.50                      -585.3 ps          -142.2 ns
========================  =================  ==================

The fence scripts were not kept.

ABC's delay target
------------------

``ABC_CLOCK_PERIOD_IN_PS`` at 600 and at 400 gave the same netlist, cell for
cell, as at 889, because the platform's mapping script has no ``{D}`` for the
target to replace. With the target written into each ``&nf`` of the script, a
PE synthesized alone came out identical again. The flat netlist's MAJ chains
in the accumulate loop are therefore not a relaxed required time, and the
setting was left at 889.

Per-module mapping
------------------

The PE and the requantizer and softmax lanes now keep their hierarchy
through ABC and are flattened straight after it, so that the netlist and its
names stay flat. Synthesis gave 101,208 cells (14.2% SLVT) and 18,703 um2,
against 98,881 cells and 18,459 um2 flat. Placed::

    placed: setup WNS -141.4 ps, TNS -7420.2 ps at the slow corner
    placed: hold WNS -13.3 ps at the fast corner
    placed: u_engine.u_array, 160 failing endpoints, worst -141.4 ps
    placed: u_engine.u_requant, 40 failing endpoints, worst -56.1 ps

The softmax path of run 004 (-29.5 ps, exponent multiplier to table value) no
longer fails. This netlist and placement go on to the clock tree in run 006.

Not done
--------

The issue's bound of -44 ps is not met. The drain path needs the array and
the requantizer next to each other, which the fence did not give without
spreading both, or a drain stage that the 10-cycle turnaround has no room
for. Pulling the activation and weight arms together, so that the array and
the requantizer sit between them, is the next floorplan change to try.
