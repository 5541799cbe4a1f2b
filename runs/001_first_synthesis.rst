First synthesis and the array width
===================================

The whole RTL at COLUMNS = 3 was synthesized twice at commit 57ce0d1: by the flow
(``make synth``, LVT and SLVT, clock gates inferred, 889 ps) and by
``scripts/cells_by_unit.sh``, which keeps every unit as a module of its own
and maps with ABC onto the LVT SS library, so that cells can be counted by
unit.

The flow's netlist holds 99,529 cells (8 of them SRAMs) and 16,253 flops, with
18,674 um2 of cell area. The count by unit, from the second synthesis, is:

.. code-block:: text

   unit                            cells   flops
   u_config                        21389    8387
   u_engine.u_requant              20559    1047
   u_engine.u_array                15323    1887
   u_engine.u_softmax               8784    1041
   u_formatter                      6423    1282
   u_report_in                      3533     450
   u_ring                           2647     709
   u_engine.u_writer                2447     547
   u_engine.u_router                2195     181
   u_engine.u_sequencer             1839     269
   u_model_loader                   1201     197
   u_wbank3                          554     139
   u_wbank2                          554     139
   u_wbank1                          554     139
   u_wbank0                          554     139
   u_abank3                          554     139
   u_abank2                          554     139
   u_abank1                          554     139
   u_abank0                          554     139
   u_csr                             440      99
   top level                         335       1
   u_engine                          296       0
   u_core_ctrl                       196      49
   u_reset_ctrl                       32      13
   total                           92071   17271

The plan expected about 61,000 cells at 4 columns. The configuration registers
(8,387 flops with their read multiplexers), the requantizer's eight 24 x 16
multipliers and the array make up most of the block. The requantizer is twice
its estimate, because each lane carries a full 40-bit product for the rounding
to nearest even. Its eight lanes are kept, since they hold the layer
turnaround at 10 cycles. The softmax unit was 23,000 cells in its first form
and was cut to 8,800 by sharing two exponent units over its eight query lanes.

COLUMNS stays at 3, the smallest width that the requirements allow, because it
is the width nearest 50,000 cells. At 3 columns the array is 15,300 cells, and
each further column adds about 5,100. The report takes 7,404 cycles in the
bench's workload run against the bound of 10,666.
