006 First full pass: clock tree, routing, GDS and the full sign-off run
=====================================================================

The netlist and placement of run 005 (commit 4c49cc5, per-module mapping,
placed setup -141.4 ps) were taken through the clock tree, global and
detailed routing and the final stage with ``make stage-cts``, ``stage-route``
and ``stage-finish`` (8 threads on CPUs 0 to 7), and the clock report was
written by ``make cts-report``. Timing was far from met when routing started.
The pass was run to obtain the first GDS and the first full sign-off run, as
the plan of work asks, and not as a candidate for sign-off.

Clock tree
----------

The tree builder put the 508 clock gates on one tree and the 1,217 ungated
registers on a second one behind ten delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 508 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1217 sinks.
    cts: 399 buffer nets in the clk tree, register mean 407.2 ps, macro target 337.2 ps

Setup repair after the tree took 28 minutes for the whole stage and left the
drain path::

    [INFO RSZ-0094] Found 556 endpoints with setup violations.
        final |  77 | 3590 | 723 | 42 | 532 | +0.4% | -164.102 | -10963.0 | ... | u_engine.u_array.drain_data\[92\]$_DFFE_PP_/D

Hold repair at the fast corner found 10,140 endpoints under the 10 ps margin
and inserted 11,370 buffers (+3.8% area), one for each endpoint, without
reaching the worst::

        0 |  0 |     0 | 0 | +0.0% | -127.326 | -82740.992 | u_wbank1.read_done$_DFF_P_/SI
    final |  0 | 11370 | 0 | +3.8% | -106.475 | -37348.047 | u_wbank1.read_done$_DFF_P_/SI

``make cts-report`` on the saved database::

    cts: clk at slow, 16071 registers, insertion 350.1 to 482.5 ps, mean 407.8 ps, skew 132.3 ps
    cts: clk at fast, 16071 registers, insertion 210.3 to 323.7 ps, mean 245.5 ps, skew 113.4 ps
    cts: ring_clk at slow, 324 registers, insertion 181.0 to 204.1 ps, mean 199.6 ps, skew 23.1 ps
    cts: clk at slow, 226 port registers, 373.0 to 473.0 ps, at most 65.2 ps from the mean
    cts: clk at fast, 226 port registers, 226.0 to 317.3 ps, at most 71.7 ps from the mean

The worst hold paths run from a scan flop's output straight into the scan
input of a flop that is clocked 130 ps later at the fast corner. The late
flops hang on ``clkbuf_leaf_40_clk_regs``, a leaf of the register tree that
adds 123 ps behind an 11-load, 64 fF net from ``clkbuf_3_7_0_clk_regs``.
The repair adds one 12 ps buffer to each failing endpoint in a single pass,
so these endpoints keep most of their miss. The macro clock pins came 16 to
43 ps ahead of the register mean at the slow corner rather than 70 ps, since
the taps were chosen by the driver's arrival and not the pin's, and two
banks miss their input hold at the fast corner (down to -52.2 ps at
``u_wbank0``).

Three settings of the tree builder were compared on the placement of run
005 before this run (tree only, no repair). The default, ``-balance_levels``
and clusters of at most 10 sinks within 25 um all gave the same register
insertion (395 to 512 ps at the slow corner, 5% to 95% between 426 and
478 ps), so the spread lies in the two-tree structure and not in the
clustering.

Routing
-------

Global routing had no overflow (M2 42%, M3 35%, M4 28% used)::

    [INFO GRT-0018] Total wirelength: 867034 um
    [INFO GRT-0014] Routed nets: 117696

The flow's repair on global-route parasitics ran next. Setup repair took
about 40 minutes and did not move the drain path (-193.1 ps, TNS from -22.2
to -13.9 ns). Hold repair then found 4,514 endpoints and worked through them
at about 50 a minute, each with an incremental route::

    [INFO RSZ-0046] Found 4514 endpoints with hold violations.
          490 |  0 | 1435 | 0 | +0.5% | -79.322 | -25809.236 | u_wbank1.read_done$_DFF_P_/SI

The stage was stopped there, and the route stage was started again from the
tree's database with that repair skipped (``SKIP_INCREMENTAL_REPAIR = 1``),
so that the pass reached GDS in this session. The repair after the tree and
an ECO on the routed database are left to mend timing.

Tree settings for the next pass
-------------------------------

Later, while this run was routing, the tree alone (no repair) was built on
the same placement with other buffer spacings, one thread each, and the
register insertion and the worst hold before repair were read:

===================================================  =============  =============  ===========  ===========
Tree builder arguments added                         slow, ps       fast, ps       hold, ps     setup, ps
===================================================  =============  =============  ===========  ===========
none (this run)                                      358 to 474     215 to 317     -99.1        -230.8
``-distance_between_buffers 40``                     355 to 462     213 to 304     -84.6        -215.2
the same, clusters of 15 within 30 um                352 to 459     213 to 304     -83.8        -215.2
``-distance_between_buffers 50``, branching 25       471 to 549     284 to 346     -71.1        -230.6
``-distance_between_buffers 60``, branching 30       455 to 540     274 to 340     -69.5        -228.9
``-distance_between_buffers 80``, branching 40       423 to 503     256 to 321     -74.3        -209.3
``-no_insertion_delay``                              230 to 433     139 to 271     -105.4       -147.9
the 60/30 spacing with ``-no_insertion_delay``       291 to 527     175 to 322     -139.5       -200.4
``-macro_clustering_size 10``, diameter 30           347 to 465     209 to 308     -101.4       -247.0
===================================================  =============  =============  ===========  ===========

Buffers every 80 um with branch buffers at 40 um narrow the spread at the
registers from 116 to 80 ps and cut the worst hold miss before repair by a
quarter, for 50 ps more insertion. They were not applied to this pass. The
setup figure of ``-no_insertion_delay`` comes from useful skew at the drain
register, and its hold is worse.

Detailed routing, first attempt
-------------------------------

The first detailed route stopped after 11 minutes (30 GB peak)::

    [WARNING DRT-0421] Term clk has no pins on routing grid
    [WARNING DRT-0422] No routing tracks pass through the center of Term eig_data[11].
    [ERROR DRT-0255] Maze Route cannot find path of net wld_valid in worker of routeBox ( 0 0 ) ( 3990 3990 ).

``place_pin`` had kept the locations that the pin script computed, so the
pins sat between tracks, and each straddled its die edge by half its length
(``wld_valid`` on M4 at y 2.791 to 2.815 um and x -0.042 to 0.042 um, with
M4 tracks at 0.012 + 0.048 k um). ``flow/scripts/pins_on_tracks.tcl`` now
moves every pin onto the nearest track of its layer and inside the die, and
the pin script sources it. The same script was run on the tree's database
(243 pin shapes moved, none by more than 0.042 um across its track or 0.042
um inward), and the route stage was started again from it. A rebuild from
the floorplan places the pins there from the start.

Detailed routing, second attempt
--------------------------------

With the pins on their tracks, detailed routing ran and was converging
slowly. Its first pass ended with about 38,000 violations, and after 45
minutes the second pass stood at 28,687 with 37 GB in use::

    Completing 50% with 28687 violations.
    elapsed time = 00:22:05, memory = 36930.63 (MB).

It was stopped there. The routing could not have reached GDS and a full
sign-off run within the session, and the placement it routed had been
replaced by the denser one of run 007, so routing, fill, GDS, the hand-off
views and the full sign-off run were not obtained in this pass.

Not done
--------

No routed database, GDS, views or full sign-off run came out of this pass,
so ``runs/signoff.csv`` is not recorded. The clock report and the tree
settings above are the results that carry over.
