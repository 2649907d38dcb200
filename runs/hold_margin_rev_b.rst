Port net estimate and placement hold margin for edec_rev_b
===========================================================

Hold repair at placement works on the placement estimate, which prices every
signal wire at the signal wire values of the kit update (0.1907 fF/um and
32.3 ohm/um). On release 1.4's ``edec_spare`` that left the chain head behind
``scan_in[13]`` at +1.3 ps at FF after routing, against +34.2 ps on the
estimate, because its 71 um port net was estimated at 13.6 fF of wire and
extracted at 5.7 fF. We measured the whole class, corrected its estimate
behind a setting and chose the placement hold margin for ``edec_rev_b`` from
the loss that routing causes on this layout.

Port nets against extraction
----------------------------

``scripts/net_loads.tcl`` writes each signal net's wire and total load at FF,
and each endpoint's hold slack at TT and FF, from one database on the
placement estimate or on an extraction. ``scripts/estimate_bias.py`` joins two
such tables, reads the routed length of each net by layer from the DEF and
fits the extracted capacitance per routed um by layer. The estimate is
release 1.4's ``repair.odb`` with ``flow/edec_spare.tcl``, the extraction its
``final.odb`` with ``final.spef``. The 273 signal nets with a block pin (the
clock inputs left out) are the class, and every 50th other net with the same
pins on both databases (1,203 nets) is the control.

=========================== ================= ================= ===================
Release 1.4, fast corner    Wire, est./ext.   Total load,       fF/um, estimated /
                            mean (min, max)   est./ext.         extracted
=========================== ================= ================= ===================
port nets (273)             1.57 (1.21, 2.40) 1.13 (1.01, 2.24) 0.191 / 0.116
control sample (1,203)      1.05              1.01              0.202 / 0.189
=========================== ================= ================= ===================

The long nets are the scan ports, which run from the west and north edges:

=============== ======== ============ ============ =========== ======
Net             Routed   Layers       Est. wire    Ext. wire   Ratio
=============== ======== ============ ============ =========== ======
``scan_in[3]``  83.8 um  M4, M5, M6   15.99 fF     10.59 fF    1.51
``scan_in[2]``  82.5 um  M5, M6       15.73 fF     8.00 fF     1.96
``scan_in[11]`` 82.9 um  M4, M5       15.72 fF     8.57 fF     1.84
``scan_in[13]`` 71.3 um  M4, M5       13.59 fF     5.67 fF     2.40
``scan_in[10]`` 65.0 um  M4, M6, M7   12.40 fF     7.19 fF     1.72
=============== ======== ============ ============ =========== ======

The cause is the capacitance per um, not the length: the estimate's HPWL and
the routed length agree within 1% on the class. The fit by layer gives
0.080 fF/um on M4, 0.137 on M5 and 0.101 on M6 for the port nets, against
0.163, 0.195 and 0.166 for the control sample. The port nets have most of
their length (74%) on M4 to M6 at the die edge, where little wire runs
beside them. The layer values of the kit update (M4 0.201, M5 0.182 fF/um)
are close to the control's, so estimating the port nets with their layers'
values would fix the resistance (19.5 ohm/um extracted on M5, 32.3 estimated)
but not the capacitance.

Correction
----------

With ``port_net_estimate`` at 1, ``flow/port_nets.tcl`` writes the placement
estimate to SPEF, scales the port nets' capacitance and resistance to
``port_net_rc`` (0.0198 kohm/um, the mean of M4 and M5, and 0.116 fF/um, the
class's extracted mean) and reads those nets back for each corner. Other nets
keep their estimate. The setting is 0 in ``flow/settings.tcl`` and 1 in
``flow/edec_rev_b.tcl``. ``flow/repair.tcl`` calls it for each estimate, and
its hold passes re-estimate and repeat (up to three times) while a path from
or to a port is under the margin. With the setting off, repair runs the same
commands as before, and a rerun on release 1.4's ``restitch.odb`` gave a
``repair.def`` identical to the release's.

Repair keeps the corrected value on a split port net. In a trial hold pass at 15 ps on release 1.4's
``restitch.odb`` the ``scan_in[13]`` net had 8.25 fF of wire before the hold
pass and 8.29 fF after it, with the buffer in place, and the pass put two
delay cells there (an HB3 and an HB2), where the release has one.

The other stages that repair on the placement estimate repair setup only
(``flow/detail_place.tcl``) or clock nets (``flow/clock_tree.tcl``), so they
were left alone. ``flow/global_route.tcl`` repairs hold on the global routes'
estimate, which was not measured by net.

After the correction, on the build below (its own repair estimate against its
own extraction):

=========================== ================= ================= ===================
After, fast corner          Wire, est./ext.   Total load,       fF/um, estimated /
                            mean (min, max)   est./ext.         extracted
=========================== ================= ================= ===================
port nets (273)             0.95 (0.73, 1.42) 1.01 (0.79, 1.98) 0.116 / 0.117
control sample (1,184)      1.00              1.00              0.202 / 0.191
=========================== ================= ================= ===================

Hold margin
-----------

The hold slack ahead of repair comes from release 1.4's ``restitch.odb`` with
the port nets corrected. The loss per endpoint is the corrected placement
estimate on ``final.odb`` less the extraction of the same netlist, so that
only the wires differ. The endpoints of paths that start at a port are left
out (2,237 at FF, nearly all on ``scan_en``, whose worst extracted slack is
+47.1 ps).

=========== ========= ======= ======= ======= ========
Corner      Endpoints Median  90th    99th    Worst
=========== ========= ======= ======= ======= ========
TT          25,045    -0.2 ps 1.8 ps  10.9 ps 32.8 ps
FF          26,551    -0.1 ps 2.5 ps  17.0 ps 33.6 ps
=========== ========= ======= ======= ======= ========

Against release 1.4's ``repair.odb`` estimate instead, the figures at FF are
2.9, 17.2 and 33.4 ps. A repair to margin M puts each endpoint at least at M
on the estimate, so one that loses more than M - 6 ps ends under the +6 ps
goal and is left to the routed hold pass:

====== ============================ =============================
Margin Endpoints under it before    Left under +6 ps after the
       repair, TT / FF              loss, TT / FF
====== ============================ =============================
15 ps  144 / 1,829                  0 / 2
12 ps  112 / 555                    4 / 8
10 ps  94 / 306                     7 / 14
8 ps   87 / 168                     9 / 19
6 ps   81 / 132                     11 / 36
====== ============================ =============================

We set ``hold_margin`` to 10 ps in ``flow/edec_rev_b.tcl``. The goal of
+6 ps plus the 90th percentile of the loss at FF (2.5 ps) gives 8.5 ps, and
at 10 ps the routed pass should add some 20 cells, while the scan links
inside one clock leaf (10 to 15 ps ahead of repair) need none.

Build with edec_rev_b's settings
--------------------------------

We ran repair, global route, detailed route and the final stage on release
1.4's ``restitch.odb`` with ``flow/edec_rev_b.tcl`` (typical corner loaded,
port estimate on, 10 ps) and the routed hold pass off, at 4 threads. The
stages took 14, 15, 15 and 6 s. The delay cells are counted by
``scripts/hold_cells.py`` on the netlists (the repair stage's written from
``repair.odb``):

============================== ============== ==============
Delay cells, by chain end      Release 1.4    edec_rev_b
                               (15 ps)        settings (10 ps)
============================== ============== ==============
repair stage, all              2,266          1,242
repair stage, scan links       1,890          592
repair stage, SRAM inputs      110            296
repair stage, elsewhere        266            354
final, all                     2,761          1,280
final, scan links              2,249          611
============================== ============== ==============

============================== ============== ==============
Flow figures, core_clk         Release 1.4    edec_rev_b
                                              settings
============================== ============== ==============
setup at SS, final             +47.9 ps       +33.9 ps
hold at FF, repair estimate    +15.0 ps       +12.2 ps
hold at FF, final extraction   +1.3 ps        +10.1 ps
hold at TT, final extraction   not loaded     +15.0 ps
worst path from a scan port    +1.3 ps        +10.1 ps
cells (buffers)                60,852 (6,615) 59,328 (5,230)
============================== ============== ==============

So hold met the +6 ps goal on the flow's extraction without the routed pass,
and 1,481 fewer delay cells were placed.

Not done and open
-----------------

* ``make edec-rev-b-repair`` stops at global placement on this commit: the
  spare groups look for a NAND5 header decode, and the fixed RTL's decode is a
  NOR5 (``0 NAND5 cells in the enable logic of u_packet.clockgate$_41``). The
  build above therefore uses release 1.4's netlist and placement, which have
  the same pins and port routing, and its figures are not those of
  ``edec_rev_b``.
* The correction is one value for every port net, fitted on one layout. Short
  port nets beside port registers and the long scan ports both fall within
  0.73 to 1.42 of extraction after it.
* Setup at SS came out 14 ps lower and the delay cells at the SRAM inputs
  grew from 110 to 296, which may come from the typical corner's hold. Neither
  was looked into, and no build isolated the margin from the correction.
* The loss table is from one layout, and the margin counts assume that each
  endpoint keeps its loss after repair. No sign-off run was made, and the
  routed hold pass was not part of the build.
