RTL fixes for the placed paths
==============================

Run 002 left setup at -199.3 ps after placement, with three structural paths
in the RTL. Each was fixed at its cause, and the placement was repeated in
``build/flow_lead`` with the same flow settings (``make place``, 6 threads).

Causes and fixes
----------------

The requantizer's multipliers took their operand through the writer's select
between lane scales and the broadcast column scale, with a fanout of 23 after
it. Each lane's scale now sits in a register of its own.

The accumulator's tile-first clear selected between zero and the accumulator
ahead of the adder, and one flag per column fanned out to 192 selects. The
accumulator is now cleared as a tile's last sum leaves for the drain, so the
adder has no select in front of it.

Before these, the per-PE shadow registers had been replaced by one drain
register per row, because the column multiplexer in front of the
requantizer was the worst path of run 001.

.. code-block:: text

   placed: setup WNS -91.0 ps, TNS -3101.9 ps at the slow corner
   placed: u_engine.u_array, 73 failing endpoints, worst -91.0 ps from u_engine.u_array.g_column[2].g_pe[7].u_pe.product[1]$_DFF_P_/QN to u_engine.u_array.drain_data[187]$_DFFE_PP_/D
   placed: u_config, 21 failing endpoints, worst -73.7 ps from u_engine.u_writer.scale_index[4]$_SDFFE_PP0P_/QN to u_config.scale_data[5]$_DFF_P_/D
   placed: u_engine.u_requant, 32 failing endpoints, worst -71.5 ps from u_engine.u_array.drain_data[120]$_DFFE_PP_/QN to u_engine.u_requant.g_lane[5].u_lane.product_high[30]$_DFF_P_/D
   placed: u_wbank2, 7 failing endpoints, worst -30.2 ps from u_formatter.current_pair$_DFFE_PP_/QN to u_wbank2.addr_q[6]$_DFFE_PP_/D

Results
-------

======================= ================= ==================
Figure                  run 002           this run
======================= ================= ==================
setup WNS, SS           -199.3 ps         -91.0 ps
setup TNS, SS           -68.6 ns          -3.1 ns
failing endpoints       788               140
======================= ================= ==================

The scale read was made two cycles long after this run, for the configuration
path above, so that fix is not in these figures. The remaining array path is
the accumulate and saturation followed by a long wire from column 2 to the
drain register (149 ps in one buffer stage), which the placer left near the
requantizer. Timing repair had not run yet: the flow's placement stage does
no setup repair.
