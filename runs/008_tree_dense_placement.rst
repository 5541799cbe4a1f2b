008 Clock tree on the dense placement
=====================================

The placement of run 007 (commit cd59f9b, density 0.88, placed setup
-44.2 ps) was taken through the clock tree stage with the tree builder's
buffers every 80 um and at branch points 40 um apart (``make stage-cts`` and
``make cts-report`` with ``FLOW_WORK=build/flow_p3``, 8 threads, commit
b83f529).

The tree's register mean rose to 484 ps at the slow corner from 408 ps in
run 006, and the spread at the registers fell::

    cts: 437 buffer nets in the clk tree, register mean 483.7 ps, macro target 413.7 ps
    cts: clk at slow, 16071 registers, insertion 424.4 to 547.1 ps, mean 484.2 ps, skew 122.7 ps
    cts: clk at fast, 16071 registers, insertion 253.4 to 341.2 ps, mean 291.1 ps, skew 87.8 ps
    cts: clk at slow, 226 port registers, 450.7 to 509.9 ps, at most 33.5 ps from the mean
    cts: clk at fast, 226 port registers, 271.1 to 310.2 ps, at most 20.0 ps from the mean

Setup repair took the worst path from -148.4 to -80.5 ps. Hold repair found
10,753 endpoints and inserted 12,432 buffers (+4.2% area)::

        0 |  0 |     0 | 0 | +0.0% | -111.800 | -97487.188 | u_engine.u_writer.lane_scales[0][37]$_DFFE_PP_/SI
    final |  0 | 12432 | 0 | +4.2% |  -76.316 | -35776.395 | u_config.g_scale[212].value[4]$_DFF_P_/SI

The report on the saved database::

    cts: setup WNS -85.7 ps, TNS -6209.3 ps at the slow corner
    cts: hold WNS -64.7 ps, TNS -31821.2 ps at the fast corner
    cts: u_engine.u_requant, 98 failing endpoints, worst -85.7 ps from
      u_engine.u_writer.lane_scales[1][47]$_DFFE_PP_/QN to u_engine.u_requant.g_lane[6].u_lane.product_low[31]$_DFF_P_/D
    cts: u_engine.u_array, 123 failing endpoints, worst -78.8 ps from
      u_engine.u_array.g_column[2].g_pe[3].u_pe.product[1]$_DFF_P_/QN to u_engine.u_array.drain_data[78]$_DFFE_PP_/D
    cts: u_engine.u_softmax, 12 failing endpoints, worst -46.6 ps

The macro clock pins came 10 to 45 ps ahead of the register mean at the slow
corner, and four banks miss their 50 ps input hold at the fast corner by up
to 26.4 ps (``u_abank2``).

=========================  ================  ================
Figure                     run 006           this run
=========================  ================  ================
placed setup WNS           -141.4 ps         -44.2 ps
setup WNS after the tree   -164.2 ps         -85.7 ps
hold WNS after the tree    -103.5 ps         -64.7 ps
register skew, SS / FF     132 / 113 ps      123 / 88 ps
hold buffers               11,370            12,432
=========================  ================  ================

Detailed routing of this database was started at the end of the session and
had not finished when the session's work was landed. The requantizer's scale
operand, which comes from the writer's lane registers, is now the worst setup
path, and the remaining hold misses are scan inputs behind the same
clock-gate and register-tree skew as in run 006.
