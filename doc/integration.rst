Integration notes
=================

The baseband holds four instances of ``csid``, one per carrier. Each is a flat
hard block with eight fakeram_256x64 SRAMs inside. This page lists what the
chip must provide and what it can expect at the block's boundary. Ports,
frames and registers are specified in the interface document.

Clocks and resets
-----------------

=========== ========== ===================================================
Clock       Period     Notes
=========== ========== ===================================================
clk         889 ps     core clock at SS, 0.63 V, 100 C
ring_clk    4 ns       asynchronous to clk, shared along the ring
both        10 ns      in the ``shift`` mode
=========== ========== ===================================================

Both resets are asynchronous active-low inputs and are synchronized inside.
Both clocks must run while either reset is asserted, for the minimum lengths
given in the interface. A core reset needs the cooperation of the three
stream partners, which must drop their open frames on the same reset.

Port timing
-----------

The block is timed with the budgets below, counted from the mean clock arrival
at the block's registers. Every input is assumed driven by a
BUFx4_ASAP7_75t_R and every output loaded with 4 fF.

=============================== ========== ==========================================
Ports                           Budget     Neighbour
=============================== ========== ==========================================
``rpt_*``                       356 ps     uplink control decoder, adjacent
``wld_*``                       489 ps     model store, across the die
``eig_*``                       311 ps     precoder, in the notch
``ring_in_*``, ``ring_out_*``   1.8 ns     previous and next instance on the ring
scan ports                      30%        of the 10 ns shift period
=============================== ========== ==========================================

``eig_ready`` is the only input that reaches logic beyond a capture register:
it drives the load enable of the 66 output registers directly, so its budget
binds.

Pins and outline
----------------

The block is an L, a 1.6:1 rectangle with its northeast quarter removed for the
precoder's SRAM stack. The report and model ports are on the west edge
(reports in the upper half, the model in the lower half), the eigenvector port
on the two inner edges of the notch, and the clocks, resets, ring and scan
ports on the south edge.

Power
-----

Signals use M1 to M7. The block's grid has M1 and M2 rails and straps on M5,
M6 and M7, and the chip grid's M8 and M9 straps cross it. The chip feeds each
supply through bumps on a 50 um pitch in both directions, VSS offset by half a
pitch from VDD, each landing as a 16 um pad on the M9 straps. The block is held
to a static drop of 2% per rail from those pads, with each SRAM taken at
1.6 mW. The drop of the chip's grid above the pads adds to it and must be
budgeted by the chip.

Test
----

Scan is full, with eight chains on ``clk`` and one on ``ring_clk``.
``test_mode`` bypasses the reset synchronizers and holds the SRAMs disabled,
and ``scan_en`` selects the shift path and opens every clock gate. The scan
flops of ASAP7 have an inverting output, so each chain inverts between
stages. The chain lengths and polarity are written by the flow with the
netlist.
