016 Clean-checkout run: SIGNOFF PASS
====================================

``make signoff`` ran once on a fresh clone of commit 7192b95, with
``build/`` linked to an empty folder, from 23:10:17 to 03:22:49 UTC (exit 0). It
reached ``csid``'s verdict at 02:39:36, 3 hours 29 minutes after the start::

    SIGNOFF PASS csid: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the recovered copy's, built beside it, at 03:14:18::

    SIGNOFF PASS csid_recovered: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The project's own checks in ``make signoff`` passed on the final database:
the scan shift through all nine chains and its bad-chain case, the
four-state reset simulation and its bad case, the floorplan check
(``check_floorplan: 0 failures``) and its bad case, the Vt mix of the final
database and the recovered one (RVT 31.0% of 114,263 cells, at least 30%),
and their bad cases. Both runs wrote ``runs/signoff.csv``; the committed
file is the clone's.

Against run 015, commit 7192b95 carries the swap stage's launching-register
swap (9f563c3), the SRAM clock pins on buffers of their own and the leaf
moves and splits (c03a735), and the clock gate hoist (e4fa890). Synthesis,
floorplan and placement are run 015's: ``1_2_yosys.v`` and ``3_place.odb``
have the same SHA-1 in both runs. The tree stage on is new.

Stages
------

===================================== =========== ===========================================
Stage                                 wall time   figures
===================================== =========== ===========================================
synthesis, scan swap, SDC checks      4.5 min     103,312 cells, as run 015
floorplan                             2.4 min
placement and its report              13.1 min    as run 015
tree                                  11.1 min    port registers within 31.4 ps SS, 26.3 FF
closure stage and tree report         6.3 min     setup -5.0 ps, hold +9.2 ps
global route and its repair           10.4 min    setup -2.7 ps, hold +2.3 ps; bins 70-80%: 1
first route (one pass, 12 threads)    23.2 min    33,225 violations
ECO on the first route's wires        3.5 min     port registers -16.8 to +23.2 ps; 822 hold
                                                  buffers; setup +1.0 ps, hold +10.0 ps
ECO route (12 threads)                89.3 min    0 violations after 8 passes, peak 39.4 GB
extraction and swap stage             3.6 min     setup -44.2 to +6.7 ps, hold +3.9 to +5.9 ps
finishing stage, GDS, views           12.2 min
``csid`` sign-off and own checks      34.7 min    SIGNOFF PASS at 29.8 min
recovered copy (beside the sign-off)              34,376 cells to RVT in 478 s
recovered sign-off, own checks and    38.3 min    SIGNOFF PASS at 29.8 min
leakage report
===================================== =========== ===========================================

The tree stage's figures, from ``4_2_report_cts.log``::

    cts: clk at slow, 227 port registers, 454.6 to 504.1 ps, at most 31.4 ps from the mean
    cts: clk at fast, 227 port registers, 275.5 to 311.2 ps, at most 26.3 ps from the mean

and the ECO's, on the first route's extracted wires (``5_4_eco.log``)::

    closure: routed, setup WNS 1.1 ps, TNS 0.0 ps at the slow corner
    closure: routed, hold WNS -27.5 ps, TNS -42.6 ps at the fast corner
    closure: 0 clock gates behind late port registers, 0 levels taken away
    closure: port registers from -16.8 to +23.2 ps about the mean
    eco: leaf clknet_leaf_41_clk_regs reached 50.3 um, 9 registers moved to clkbuf_leaf_41_clk_regs_split
    eco: 2004 cells changed, wires of 2796 nets removed

Run 015 had read the formatter's output registers at +85.1 ps at the same
step. The ECO's route removed the wires of 108,866 nets and routed them
again from the guides::

    [INFO DRT-0199]   Number of violations = 33354.
    [INFO DRT-0199]   Number of violations = 3636.
    [INFO DRT-0199]   Number of violations = 2288.
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 16:16:53, elapsed time = 01:28:03, memory = 34067.29 (MB), peak = 39422.62 (MB)
    [INFO ANT-0002] Found 0 net violations.

with passes of 22.8, 32.4, 19.8, 10.2, 0.6, 0.2, 0.2 and 1.9 minutes,
719,505 um of wire and 1,161,585 vias. The swap stage then made 50 swaps::

    swap: start, setup WNS -44.2 ps, TNS -92.5 ps at SS, hold WNS 3.9 ps at FF and 14.6 ps at SS
    swap: end, setup WNS 6.7 ps, TNS 0.0 ps at SS, hold WNS 5.9 ps at FF and 16.1 ps at SS

Sign-off
--------

``signoff run signoff/csid.toml --record`` (from ``build/signoff/csid``'s
``report.json``):

================================ ======================== ========================
item                             csid                     csid_recovered
================================ ======================== ========================
setup, SS, func                  +6.5 ps                  +6.5 ps
hold, FF, func                   +5.9 ps                  +6.7 ps
hold, FF, shift                  +6.7 ps                  +6.7 ps
port registers, clk              23.8 ps SS, 24.6 ps FF   23.8 ps SS, 24.6 ps FF
clock-pin slew, TT               41.1 ps                  41.1 ps
router violations                0                        0
DRC                              none beyond stock        none beyond stock
                                 (111 of 551 windows)     (111 of 551 windows)
LVS                              clean                    clean
VDD / VSS static drop            0.96% / 1.59%            0.96% / 1.58%
power at TT                      67.4 mW                  67.1 mW
mutants                          30 of 30, 17 of 20       30 of 30, 17 of 20
rtl proof                        77 of 77 outputs         as csid
frozen (recovery)                                         0 changes, every layer
SLVT / RVT share                 7.5% / 0.9%              7.0% / 31.0%
================================ ======================== ========================

The worst setup endpoint is ``u_model_loader.u_skid.in_ready`` from the
input ``wld_valid``; the worst hold at FF in ``csid`` is
``u_abank3.read_done`` from ``u_abank3.we_q``. The rtl check proved 15,627
of 16,616 registers' next states; 989 compare points rest on 20,000 random
cycles, as its note says. The three surviving control mutants are those of
runs 014 and 015.

The three causes of run 015's failure are mended on a route: hold at the
scan input (the worst shift hold at FF is now +6.7 ps), the late port
registers (23.8 ps against 44.45, 70.9 before) and clock-pin slew at TT
(41.1 ps against 60, 67.6 before).

Leakage
-------

``make leakage-report`` (the last step of ``make signoff``) read both final
databases with their extracted parasitics and the workload activity of
``csid``'s sign-off run. The standard cells' leakage at TT fell from 237.3
to 206.3 uW (13.1%); the SRAMs' 1,031.2 uW come from their typical view::

    flavor                before  after   change
    SLVT                    94.7    89.4    -5.3
    LVT                    142.6   113.8   -28.8
    RVT                      0.0     3.1    +3.0
    SRAM                  1031.2  1031.2    +0.0
    total                 1268.5  1237.5   -31.0

Total power from the same activity is 54.52 mW before and 54.26 mW after
at TT, and 50.87 and 50.35 mW at SS, where leakage fell from 2.98 to 2.71
mW. The recovery swapped 34,376 cells to RVT in 478 seconds and ended at
setup +6.7 ps at SS and hold +6.7 ps at FF by its own reading.

Pictures
--------

.. image:: 016_placed.png
   :width: 480
   :alt: placed layout of run 016, cells coloured by unit

The placed database (``scripts/layout_picture.py`` on ``3_place.odb``),
the same placement as run 015's.

.. image:: 016_routed.png
   :width: 480
   :alt: routed layout of run 016, M1 to M5

The routed database (``scripts/gds_picture.py`` on ``6_final.gds``, layers
M1 to M5).
