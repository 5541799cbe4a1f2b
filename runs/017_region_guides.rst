017 Region guides for the unit bands (review case R10)
======================================================

A placement trial from run 015's floorplan (the netlist and floorplan of
commit 4179184, which the later commits do not change), on 3 threads in
a variant of its own. ``flow/scripts/regions.tcl``, given as
``PRE_GLOBAL_PLACE_TCL`` with ``REGION_UNITS``, puts the cells whose names
start with a unit's prefix into an inclusive region over the unit's band
of the plan, before global placement:

- configuration, model loader and ring: the band south of the weight arm
  (x 144.7 to 287.3 um, y 2.2 to 41.2 um);
- report input, softmax and formatter: the band north of the activation
  arm (x 2.2 to 144.7 um, y 137.5 to 178.7 um).

Variant ``rB`` held only the smaller units (model loader and ring south,
report input and formatter north).

What the tool did
-----------------

The global placer of this OpenROAD build treats each region as a fence:
the top level sees both bands as fixed area, and each region sees the
rest of the core as fixed.

``rA`` (all six units)::

    regions: u_config             16638 cells,    3415 um2, to the south band (144.7 2.2 287.3 41.2 um)
    [INFO GPL-0014] Region name: top-level.
    [INFO GPL-0017] Fixed instances area:        33922.455 um^2
    [INFO GPL-0019] Utilization:                    90.792 %
    [INFO GPL-0014] Region name: r10_south.
    [INFO GPL-0015] Region area:                  5562.121 um^2
    [INFO GPL-0017] Fixed instances area:        12586.622 um^2
    [INFO GPL-0019] Utilization:                   -54.552 %

Global placement ended (11.7 minutes), and the repair step after it
(``repair_design``) stopped on a segmentation fault after 3.9 minutes
(``Command terminated by signal 11``), so the trial has no legal
placement and no timing.

``rB`` (four smaller units) stopped at once::

    [INFO GPL-0019] Utilization:                   115.260 %
    [ERROR GPL-0301] Utilization 115.260 % exceeds 100%.

The floorplan check on ``rA``'s global placement (not legalised, before
repair and the tree)::

    density: southwest quarter                      6247 of    11785 um2 of rows,  53.0%
    density: band north of the activation arm       1482 of     5773 um2 of rows,  25.7%
    density: band south of the weight arm           3836 of     5550 um2 of rows,  69.1%
    units: u_config               100.0% of   3058 um2 of registers in the band south of the weight arm
    units: u_formatter            100.0% of    463 um2 of registers in the band north of the activation arm

The picture of that placement (``runs/017_region_guides_gp.png``, drawn
by ``scripts/layout_picture.py``) shows cells left in the notch, where
there are no rows: 986 cells of the top level have their centre there.

Reading
-------

- The plan sized the band south of the weight arm for small control
  units. The configuration registers are 3,058 um2 (run 015's floorplan
  check), 55% of that band's 5,550 um2 of rows before any of their logic;
  held there, the band reached 69.1% before the tree and repair, against
  the aim of every 10 um bin well under 70% after them.
- Because the regions act as fences, the band north of the activation arm
  held only its three units (25.7%), and the rest of the logic could not
  use it.
- The tool's region support failed three ways in this build: negative
  utilization figures, cells in the notch, and a crash in the repair after
  placement.

Review case R10 stays open: the units are not held to their bands, and
the flow keeps the spread placement of run 012 (every band at 52 to 55% in
run 015). The trial ran the script of commit 5f9e6aa on commit 7192b95's flow. Its variant is not part of the flow; the script stays
for a later attempt with a placer whose regions are guides.
