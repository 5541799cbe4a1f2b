021 Swap stage: port registers read at SS and FF
=================================================

The swap stage's port step gave the clock buffers above a late port
register faster twins, reading the register's arrival at SS only. On
release 1.3's recovered database the formatter's ``in_ready`` register was
+23.5 ps about the mean at SS but +26.3 ps at FF, and at 800 ps the bound
falls from 44.45 to 40 ps. With ``SWAP_PORT_CORNERS="slow fast"`` the step
reads both corners, each against its own mean (the sign-off procedures'
``mean_clock_arrival``), and keeps a swap only while the register gets no
later at either corner and both worst slacks stay at the stage's own
targets. Unset or ``slow``, the step is as before.

The stage alone ran on release 1.3's routed ECO database
(``5_5_eco_route.odb`` of variant ``lp``, run 019's flow) with its
extracted parasitics, at a port target of 25 ps, in a work folder of its
own on 3 threads.

============================================= ============ ============ ========== ==========
Port step                                     latest at SS latest at FF setup WNS  swaps
============================================= ============ ============ ========== ==========
SS only (release 1.3, unchanged)              +24.0 ps     +26.3 ps     +10.1 ps   31
SS and FF, slack kept only above zero         +16.2 ps     +23.8 ps     +3.8 ps    33
SS and FF, slack kept at the stage's targets  +24.0 ps     +26.3 ps     +10.1 ps   31
============================================= ============ ============ ========== ==========

With SS alone the stage's log and output database are the same as release
1.3's (same SHA-1, 1d2e1f72). Read at both corners with only the old rule
that no slack falls below zero, the step swapped the two clock buffers above
730 registers, which took ``in_ready`` to +23.8 ps at FF but setup from
10.1 to 3.8 ps, under the stage's own 10 ps target. With the targets as the
floor those two swaps are refused, and ``in_ready`` stays at +26.3 ps at
FF, which the step now reports::

    swap: port register u_formatter.u_output.in_ready$_SDFF_PP0_ from +26.9 to +23.3 ps about the mean at SS and from +27.5 to +26.2 ps at FF
    swap: latest port register +24.0 ps after the mean at SS (model_request$_SDFF_PP0_) and +26.3 ps at FF (u_formatter.u_output.in_ready$_SDFF_PP0_)

At a target of 20 ps the SS-only step left five formatter registers at
+21.3 to +25.4 ps at FF without reading them; the two-corner step read and
printed all five, and could not move them without setup falling below zero.

An undone swap leaves the arrival readings stale until the next timing
query, which in a first version of the two-corner step read ``in_ready`` at
+15.3 ps instead of +20.0 ps; the step now queries timing before each
register when it reads both corners.

Release 2.0's flow (``make 1250-*``) sets ``SWAP_PORT_CORNERS="slow
fast"`` at a target of 25 ps. Not run: the stage on a routed database of
release 2.0.
