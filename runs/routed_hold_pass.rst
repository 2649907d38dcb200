Routed hold pass and the builds of revision B
=============================================

Release 1.4's bases left hold to a placement estimate, and sign-off found
+2.6 ps at TT on ``edec_spare``. Revision B (``edec_rev_b``) times hold at TT
and FF on the routed extraction and repairs it there (``flow/hold_route.tcl``,
the ``hold_route.odb`` rule of the Makefile). Each round reads the routed
database or the last round's spliced DEF, writes it as a database before
extraction, extracts, and stops if hold at TT and FF meets the 6 ps goal. Below
it, ``repair_timing -hold`` aims at the goal plus the reroute allowance with
10 ps of setup kept, only the new cells are legalized, and the new and split
nets are routed on M2 to M7 with every other net held as special wiring
(``flow/metal_route.tcl``), then spliced into the round's DEF
(``scripts/def_splice.py``, with the patched DEF as its own base so that every
held net must come out unchanged). A round past ``routed_hold_rounds`` (3)
stops the flow.

A held net's wire can shut a new cell's pin in. The first trial stopped in the
router with one HB1 whose input had no access point, so the pass now checks
each new pin for a free M2 track to a via and re-legalizes a shut-in cell
under a temporary placement blockage.

Tries
-----

All figures are the flow's own, on its extraction (``hold_route.txt`` and the
stages' ``*_figures.txt``), with hold the worst of ``core_clk`` and
``fab_clk``.

======================================== =========== =========== ======= ====== ======== ===========
Database                                 Hold TT/FF  Hold TT/FF  Cells   Nets   Moved    Setup SS
                                         routed      after pass  added   routed for pins before/after
======================================== =========== =========== ======= ====== ======== ===========
``edec_spare`` of release 1.4            +1.1/+1.2   +22.4/+14.3 206     417    2        48.0/47.3
``edec_rev_b``, 15 ps margin, no halo    +5.8/+4.2   +21.8/+14.0 257     494    3        53.6/53.0
``edec_rev_b``, 10 ps margin, estimate   +7.1/+4.0   +18.7/+10.3 67      126    1        42.7/42.7
``edec_rev_b``, with the halo            +17.7/+9.6  no round    0       0      0        35.0
======================================== =========== =========== ======= ====== ======== ===========

Each pass took about 20 s. The repaired estimate and the extraction after
the reroute agreed within 0.3 ps on every try, so the pass aims only 2 ps
past the goal. The router left no violation in any round. The last build's
detailed route met the goal, so its pass ran one timing round and added
nothing. The pass's repair on the final layout is therefore shown by the
earlier tries, and its stop by ``make hold-route-stop-test``, which gives it
``edec_spare``'s routed database with no round left::

    extracted hold typical      1.1 ps
    extracted hold fast         1.2 ps
    round 1: no round left
    ERROR: hold on the routed extraction is 1.1 ps at TT and 1.2 ps at FF after 0 rounds, under the 6.0 ps bar

The placement hold margin and the port nets' estimate are in
``runs/hold_margin_rev_b.rst``. Setup moved by 10 to 20 ps between these
builds, as it did on release 1.3's tries, and the one with the halo placed
each cell anew.

Corners in the clock tree stage
-------------------------------

The first routed build loaded the typical corner in every stage. Its clock
tree for ``core_clk`` came out at 315.5 to 334.3 ps against 299.5 to 315.9 ps
with slow and fast alone, and the scan enable's bound, which the flow's
figures leave out, missed by 40.8 ps at SS (``scan_en`` to
``u_packet.u_fabric.ready_q``, +2.7 ps on ``edec_spare``). Placement and the
trees now load slow and fast, and repair, routing, the pass and fill load all
three (``flow_corners``). On the previous build with two-corner trees the
bound had +2.2 ps.

Keep-out halo
-------------

The first build with the halo placed a routing obstruction over the whole
rounded halo (0.108 um west, 0.270 um south). The router's check of the whole
layout then found one marker, a VDD rail ending 0.018 um from the
obstruction's corner at (228.312, 142.830), inside M2's end-of-line keep-out
of 0.031 um::

    violation type: Lef58EolKeepOut
        srcs: net:VDD obstruction:
        bbox = (228.2940, 142.8300) - (228.3120, 142.8300) on Layer M2

The obstruction now starts 0.072 um from the keep-out, the spacing itself,
0.054 um past the rails' ends. Rows, rails, grid vias and cells keep the
rounded halo.
