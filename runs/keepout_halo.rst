Keep-out halo on edec_rev_b
===========================

The released floorplan ends the rows exactly at the keep-out's west edge,
and the row just below the keep-out ends there too. The grid follows the
rows, and its M2 rails stop 0.018 um short of the keep-out's routing
blockage, which is M2's plain spacing. M2's end-of-line keep-out rule wants
0.031 um ahead of a line end, so the router's check marks the end of the VSS
rail on the keep-out's south edge line. The chip's monitor may route M1 to M4
up to the keep-out's edge, where it would meet the same rail.

Released levels
---------------

We ran ``scripts/check_drc.tcl`` in the layout tool (four threads, one level
at a time, ``CHECK_DEF`` and ``CHECK_REPORT`` set as in ``make
metal-route``) on the final DEF of each level in release 1.4's own run. Every
one of the six gives the same single marker, and the six reports are
byte-identical:

============== ======================== ==========
Level          DEF                      Violations
============== ======================== ==========
``edec``       ``edec/final.def``       1
``edec_eco``   ``edec_eco/final.def``   1
``edec_eco2``  ``edec_eco2/final.def``  1
``edec_1g``    ``edec_1g/final.def``    1
``edec_spare`` ``edec_spare/final.def`` 1
``edec_metal`` ``edec_metal/final.def`` 1
============== ======================== ==========

::

    violation type: Lef58EolKeepOut
    	srcs: net:VSS obstruction:
    	bbox = (228.4020, 143.1000) - (228.4200, 143.1000) on Layer M2

The rail at y = 143.100 um ends at x = 228.402 um and the keep-out's
blockage starts at (228.420, 143.100), so the line end sees the blockage's
corner 0.018 um ahead, inside the 0.031 um that ``LEF58_EOLKEEPOUT`` of M2
asks for (``EOLKEEPOUT 0.025 EXTENSION 0.0 0.0125 0.031 CORNERONLY``). The
marker is therefore not peculiar to the spare levels. Every released level
has it, because all six share the floorplan. The router's check had listed it
only on ``edec_spare`` and ``edec_metal`` because only ``make metal-route``
runs that check.

The halo
--------

The halo is the largest spacing on M1 to M4 in the tech LEF
(``asap7_tech_1x_201209.lef``). That is M4's SPACINGTABLE row for wires
wider than 0.025 um, 0.072 um, against 0.018 um on M1 to M3 and 0.024 um for
minimum M4. It is rounded out to two sites (0.108 um) on the west edge and to
one row (0.270 um) on the south edge. ``edec_rev_b`` sets ``keepout_halo
0.072``, and the released levels keep 0.

=================================== ================ ================
Floorplan of edec_rev_b             without halo     with halo
=================================== ================ ================
row end beside the keep-out         228.420 um       228.312 um
rows cut under the keep-out         ROW_525 and up   ROW_524 and up
rail ends on M2 near the keep-out   228.402 um       228.294 um
row sites                           1,843,204        1,841,814
check_drc on place.def              1 violation      0 violations
=================================== ================ ================

The grid script blocks M1 to M4 over the halo while pdngen runs and takes
the blockage away afterwards, so the rails and their V1 arrays end 0.018 um
short of the halo, as they did at the keep-out. A first version cut the grid
after pdngen instead. On the floorplan without halo it removed 568 shapes,
among them whole V1 arrays, which run the length of a rail, and the grid
check then found the M1 rails unconnected. With the blockage the same
floorplan gives rails that stop at the halo, and only the end cells left in
the halo are cut off, which the grid check reports.

The LEF abstract written from the halo build's placed database still gives
M1 to M4 the obstruction of the die less the keep-out (``RECT 0 0 285.552
143.1`` and ``RECT 0 143.1 228.42 191.16`` on M2, as in release 1.4's
``edec_metal``).

The floorplan and grid stages with the change give the released
``floorplan.def`` and ``grid.def`` of ``edec`` and ``edec_spare`` again, byte
for byte, from release 1.4's netlists.

Floorplan check
---------------

On the halo build (``make edec-rev-b-check-floorplan``) the new item passes
on the scan and the placed DEF::

    PASS keepout_halo                 0.108 um west, 0.270 um south (spacing 0.072 um); 2167 rows, 62968 instances, 90415 M1-M4 grid shapes checked, 0 within

On release 1.4's placed ``edec_spare`` with the halo turned on it fails::

    FAIL keepout_halo                 0.108 um west, 0.270 um south (spacing 0.072 um); 2167 rows, 63106 instances, 90455 M1-M4 grid shapes checked, 918 within (175 rows, 175 instances, 568 grid shapes) {row ROW_525} ...

The bad-input test (``make edec-rev-b-check-floorplan-test``) runs the check
on a copy of the placed DEF whose rows beside the keep-out are stretched to
its edge, with ``edec_rev_b``'s halo over the level's own settings. On the
halo build it fails with 175 rows within the halo, and on release 1.4's
``edec_spare``, whose rows already reach the edge, with the 918 objects
above. The released levels print the item as not checked.

Placement
---------

``make edec-rev-b-place`` was run with the halo and again with
``keepout_halo 0`` over the same settings. Both synthesized the same
netlist. The halo build was placed again after the grid change above and
gave the same figures.

========================== ============== ==============
place_figures.txt          without halo   with halo
========================== ============== ==============
setup SS, core_clk         +76.6 ps       +69.4 ps
hold FF, core_clk          +10.4 ps       +10.9 ps
hold TT, core_clk          +14.7 ps       +15.4 ps
cells (buffers)            57,310 (3,199) 57,103 (3,315)
cell area                  8,482.8 um2    8,468.9 um2
utilization                55.1 %         55.1 %
fast threshold             12.0 %         9.4 %
slew violations            0              1
========================== ============== ==============

The floorplan's utilization is 54.0 % in both, because the core is frozen and
the halo takes 20.3 um2 of rows, 0.08 % of them. Within 2 um of the keep-out's
west and south edges both placements hold 28 cells. The timing differences,
and the one slew violation, are those of a perturbed global placement, from
one run each, and say little about the halo itself. By the logs, synthesis
took 36 s with the kit update, global placement 24 s and detailed placement 8
s, and the reference build's whole ``make edec-rev-b-place``, synthesis
included, 47.5 s. The floorplan check took 2.5 s and its test 6.8 s, and each
level's ``check_drc.tcl`` about a second.

Open
----

* Global placement of the fixed RTL stops in the spare cell stage, which
  looks for the header decode as a NAND5 two cells up from the configuration
  clock gate. The fixed RTL's decode is a NOR5 four cells up. The placement
  figures above come from builds with that match widened to NOR5 at four
  cells in ``flow/spare_cells.tcl``, a change that is not part of these
  commits.
* Routing was not run. Signal wires on M2 to M4 are not held out of the
  halo, because the router sees only the keep-out's blockage. The check
  counts grid shapes, rows and instances, not routed wires.
* The floorplan check's ``keepout_contents`` item still places the keep-out
  by the die shares (from 228.442, 143.370 um), up to a row inside the real
  blockage at (228.420, 143.100). The halo item reads the blockage itself.
