Metal-only ECO routing
======================

Release 1.4's metal-only ECO wires spare cells of ``edec_spare``'s base into
the logic. No cell is added, removed, resized or moved (fill and taps
included), and only the masks of M1 to M5 and V1 to V4 may change. Release
1.2's ECO stage (``flow/eco2.tcl``) removes each changed net's wire and runs
the detailed router over the whole database. The router then treats every
routed net as its own and moves neighbours and the clock trunks on M4 to M7,
so that stage cannot serve a metal-only change. This record describes the
routing and mask tools that replace it, and their trial on ``edec_1g``,
since the spare-cell base is not built yet.

How it works
------------

``flow/metal_route.tcl`` runs in a session of its own that reads the patched
DEF, which is the base's final DEF with the connection changes made (the
changed nets still carry their old wire). It reads the DEF and not the
database, which the sign-off command's notes on closing (ECOs) report to
crash in such a session. Every net
but the changed ones becomes special, with its wire turned into special wire
(one ``dbSBox`` a shape or via of its ``dbWire``), and its regular wire is
removed. Special wire is never moved, so the routers see the rest of the
layout as fixed. The changed nets lose their wire, then global and detailed
routing take them on M2 to M5 alone. The script stops if the cell count
changes, a changed net gains or loses a pin, or any routed shape lies above
M5.

A net that the fix splits can have wire on M6 and M7, and those masks must
stay. Such a net is listed as kept. Its wire above M5 stays as it was, and
the splice writes the base's statements of that wire back into the net. The
routers cannot use that wire as a connection, so the script cuts the net
where the kept wire comes down to M5 (its landings, the vias from M5 to M6).
Every pin of the net goes with its nearest landing, and each such part is
routed as a net of its own up to a point pin at its landing's via. The
landing's M5 pad and the old patches on it stay as the part's own shapes.
After routing the parts are one net again, and the kept wire joins them.
Kept wires that do not touch are joined at their nearest pair of landings,
as the base joined them lower down. A landing that is nobody's nearest is
wired to the nearest other landing, so that no via stands on a bare M5 pad,
and the new wire then runs beside the kept wire as a ring.

``scripts/def_splice.py`` writes the spliced DEF, which is the patched DEF
line for line except the changed nets' entries. Each takes its connection
lines from the patched DEF, its wiring from the routed DEF and, if kept, the
base's statements above M5 and the patches on its landings. The splice
fails unless every other net's entry and every section outside NETS
(COMPONENTS, PINS, SPECIALNETS and the rest) are the base's byte for byte,
the routed DEF places the same cells and has the same pins on each changed
net, and every new statement stays on M1 to M5 and V1 to V4. It also fails
if a changed net had wire above M5 and is not kept.

The spliced DEF is streamed by ``flow/merge_gds.py``, and
``scripts/gds_layers.py`` compares the GDS with the base's. Layers are named
by the kit's LEF/DEF layer map. The top cell's own shapes are compared by
XOR, its vias by placement, every other cell by content, and the top cell's
placements of cells (master, orientation and origin) must be the same. The
comparison fails on any placement that differs and on a difference on a
layer outside the allowed ones. ``flow/metal_final.tcl`` then reads the
spliced DEF with the level's kit, writes the database and netlist, extracts
parasitics at the level's RC and times the design at SS, with the worst
paths through each changed net. The router's check of the whole spliced DEF
(``scripts/check_drc.tcl``) must list exactly the base's violations, and
the wiring check must find no open, dead end or ring but rings on kept nets.

Make targets
------------

``make metal-route`` runs every step into one folder. The ECO stage sets:

======================== ============================================== =================================
Variable                 Meaning                                        Default
======================== ============================================== =================================
``METAL_ROUTE_BASE``     the base's final DEF, beside its GDS and       ``build/edec_1g/final.def``
                         ``gds_inputs.txt``
``METAL_ROUTE_PATCHED``  the patched DEF                                ``$(METAL_ROUTE_DIR)/changed.def``
``METAL_ROUTE_NETS``     the changed nets, one a line                   ``$(METAL_ROUTE_DIR)/changed_nets.txt``
``METAL_ROUTE_KEPT``     the nets whose wire above M5 stays             ``$(METAL_ROUTE_DIR)/kept_nets.txt``
``METAL_ROUTE_DIR``      the output folder                              ``build/metal_route``
``METAL_ROUTE_SETTINGS`` the level's settings for reading back          ``flow/edec_1g.tcl``
======================== ============================================== =================================

The folder then holds ``metal_routed.def`` (the scratch session's DEF),
``final.def``, ``final.gds``, ``gds_layers.txt``, ``final.odb``,
``final.v``, ``final_slow.spef``, ``drc_check.txt`` and
``wiring_check.txt``. ``make metal-route-test`` makes the trial change below
with ``scripts/connection_change.tcl`` from ``flow/metal_route_test.txt``,
runs ``make metal-route`` on it into ``build/metal_route_test/route``, and
ends with the bad-input test ``scripts/test_metal_route.sh``.

Trial on edec_1g
----------------

The change keeps the function and every cell in place. It swaps the inputs
of a NAND2 in the packet unit, and it moves one load in lane 2 behind the
buffer that its net already drives. That splits the buffer's input net and
leaves the net's M7 run (38 um) to its driver and the buffer alone.

======================= =============================================== ==========
Net                     Change                                          Kept wire
======================= =============================================== ==========
``_0014_``              now on ``u_packet._07484_/B`` instead of ``A``  none
``_0015_``              now on ``u_packet._07484_/A`` instead of ``B``  M6 run, 2 landings
``u_lane2._06325_``     loses ``u_lane2._13296_/B1``                    M7 run, 2 landings
``net25762``            gains ``u_lane2._13296_/B1``                    none
======================= =============================================== ==========

Results, from ``make metal-route-test`` on a copy of ``build/edec_1g``:

========================================= ==========================================
Figure                                    Result
========================================= ==========================================
router violations, scratch session        0
new wire of the changed nets              86.1 um (71 um of it on M4)
held nets, held shapes                    62,301 nets, 1,235,141 shapes (404 without wire)
nets that differ from the base's DEF      the four changed nets; nothing outside NETS
held nets identical to the base           62,705 (every other net)
placements in the GDS                     190,100 in both, the same
router check of the whole DEF             1 violation, the base's own (VSS against
                                          the keep-out's edge on M2)
wiring check                              0 faults
setup at SS, ``core_clk``, ``fab_clk``    +70.4 ps, +157.2 ps (the base: the same)
slew and load violations at SS            0 and 0
routed wire of the block                  515,944 um (the base: 515,943 um)
========================================= ==========================================

Each part of a kept net ended on its via. The M7 net's new wire is 1.5 um
of M4 and 4.3 um of M5 from its driver to the lower landing, and 0.4 um of
M5 and 0.3 um of M4 from the upper landing to the buffer, and the kept M7
run carries the signal between them. The GDS comparison listed only allowed layers:

===== ====== =============== =============== ======== =================
Layer GDS    Base            Trial           Differ   Wire XOR (um2)
===== ====== =============== =============== ======== =================
M1    19/0   217,655         217,655         14       0.0000
M2    20/0   758,856         758,846         83       0.0985
V1    21/0   215,490         215,490         14       (vias)
V2    25/0   275,848         275,844         34       (vias)
M3    30/0   605,223         605,229         94       0.1100
V3    35/0   102,733         102,741         30       (vias)
M4    40/0   241,457         241,503         87       3.0326
V4    45/0   62,426          62,445          31       (vias)
M5    50/0   131,391         131,422         48       0.1340
===== ====== =============== =============== ======== =================

The counts are the top cell's shapes and the via placements that draw on
the layer; "differ" counts the XOR's polygons and the via placements that
are in one file only. M6 to M9, V5 to V8, the pin and label layers and every
cell's content are the same in both.

Run times, each step alone on this machine (4 threads):

============================================== ==========
Step                                           Wall time
============================================== ==========
connection change (the trial's patched DEF)    1 s
routing (read 0.5 s, hold 1.4 s, route 5.3 s)  9 s
splice with its checks                         4 s
GDS stream                                     10 s
GDS comparison                                 30 s
read back, extraction, timing at SS            6 s
router check and wiring check                  about 5 s
bad-input test                                 about 100 s
``make metal-route-test``, all of it           170 s
============================================== ==========

The bad-input test made damaged copies and expected each check to fail:

=================================================== ===================================
Case                                                Result
=================================================== ===================================
a logic cell moved by a site in the patched DEF     splice fails: COMPONENTS differ
one M2 statement of a held net dropped              splice fails: that net differs
the kept list empty                                 splice fails: both upper runs lost
an M6 statement in a changed net's routed wiring    splice fails: routed beyond M5
two identical GDS files                             comparison passes, no layer differs
the spliced DEF with a moved cell, streamed         comparison fails: 1 placement differs
=================================================== ===================================

We also ran one change outside the make target: ``_0015_`` lost both loads,
so one of its landings was nobody's nearest, and ``_0175_``, whose wire
above M5 is two short M6 jumps, was listed as changed and kept. The route
had 0 violations and the splice and masks passed. ``_0175_`` came out in
three parts, with its two inner landings joined by new M5 as in the base,
and ``_0015_`` had the one ring, which the wiring check lists and accepts on
a kept net.

Getting the landing right
-------------------------

Three forms of the landing left faults before the last one:

================================================= ==================================
Landing in the scratch session                    Result
================================================= ==================================
the via as the part's special wire, a pin on its  4 M6 minimum-area faults (the lone
M5 pad                                            M6 pad), 3 M5 spacing faults
the M5 pad and old patches as a pin alone         3 M5 end-of-line and corner faults
                                                  against a held neighbour
pad and patches as special wire, pin as large as  0 in the route; the check of the
the pad                                           spliced DEF found the new wire
                                                  ending on the pad, not at the via
pad and patches as special wire, a point pin at   0 in the route, 0 in the checks
the via                                           of the spliced DEF
================================================= ==================================

Not done and open
-----------------

* The tools ran on ``edec_1g`` only, since ``edec_spare`` is not built, and
  the sign-off command has not judged a spliced layout. Its frozen check
  compares against ``edec_spare``'s database.
* Timing was read at SS in our extraction only. Hold at FF and the sign-off
  corners are the ECO stage's.
* Pins go to the nearest landing by distance, not by timing. A landing that
  is nobody's nearest costs a ring of new wire beside the kept wire.
* The trial's nets raised no antenna fault, so the route's antenna cure,
  which uses metal alone, is untried. The script stops if a cell is added.
* A changed clock net would also be held to M2 to M5. None was tried.
