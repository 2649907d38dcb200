Release 1.4
===========

Release 1.4 builds the 1 GHz grade again with spare cells in its base
(``edec_spare``) and fixes the error mask fault DR-15 on that base by a
metal-only ECO (``edec_metal``). Both levels sign off at the 1.0 ns limits
and drop into ``edec_eco2``'s slot. ``edec_metal`` is the database that the
chip takes at 1 GHz, and it shares every base mask with ``edec_spare``.

The release run
---------------

Release 1.4 is commit 2c173fd. One ``make signoff SIGNOFF_FLAGS=--release``
ran on a fresh clone of that commit, beside the working copy so that the
lock was compared, with an empty build folder. It rebuilt the six levels,
ran their sign-off runs two at a time, then every own check. It took 99.2
minutes and exited 0. Each level gave SIGNOFF PASS with the release bars,
the four released levels with exactly their released figures, and the two
new levels with the figures of their recorded runs::

   SIGNOFF PASS edec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS edec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS edec_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS edec_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS edec_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS edec_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME, four jobs, beside the release run)
passed on a clean clone of the same commit in 17.1 minutes.

======================= ================ ============ ========= ==============
Level                   Setup (SS)       Hold         Power     IR VDD / VSS
======================= ================ ============ ========= ==============
``edec``                +109.5 ps        +8.5 ps      126.84 mW 1.70% / 1.84%
``edec_eco``            +103.4 ps        +9.7 ps      126.95 mW 1.71% / 1.85%
``edec_eco2``           +18.1 ps         +9.8 ps      126.99 mW 1.71% / 1.85%
``edec_1g``             +74.3 ps         +9.6 ps      134.42 mW 1.49% / 1.81%
``edec_spare``          +57.1 ps         +2.6 ps      135.96 mW 1.49% / 1.82%
``edec_metal``          +57.1 ps         +2.6 ps      135.96 mW 1.49% / 1.82%
======================= ================ ============ ========= ==============

The released levels are unchanged by this release's flow changes. In the
release run's build, the synthesized netlists and final DEFs of ``edec``
(with its placed DEF), ``edec_eco``, ``edec_eco2`` and ``edec_1g`` are byte
for byte those of release 1.3's clean release run of 3c1e55e, compared with
``cmp``. ``edec_spare``'s and ``edec_metal``'s final DEFs are those of the
recorded runs' builds.

Before and after
----------------

``edec_1g``'s figures are release 1.3's. Sign-off's figures are from the
release run, the rest from the level's own reports on the same build.

=============================== ================ ================ ================
Figure                          ``edec_1g``      ``edec_spare``   ``edec_metal``
=============================== ================ ================ ================
setup, SS (sign-off)            +74.3 ps         +57.1 ps         +57.1 ps
hold, worst corner (sign-off)   +9.6 ps (FF)     +2.6 ps (TT)     +2.6 ps (TT)
power, workload at TT           134.42 mW        135.96 mW        135.96 mW
IR drop, VDD / VSS              1.49% / 1.81%    1.49% / 1.82%    1.49% / 1.82%
placed cells                    59,803           60,852           60,852
spares by kind                  none             82 of each of    2 used (NAND2,
                                                 13 logic kinds   OR2x4), 1,064
                                                 and 2 ties       logic spares left
utilization                     55.6%            55.9%            55.9%
fast threshold share (flow)     10.6%            10.3%            10.3%
hold cells                      3,186            2,761            2,761
header decision, SS             +335.4 ps        +329.2 ps        +320.7 ps
nets rerouted (sign-off)        n/a              n/a              7
masks changed                   n/a              n/a              M1 to M5, V1 to
                                                                  V4
cells added, removed, resized,  n/a              n/a              0
moved (sign-off)
=============================== ================ ================ ================

The header decision is the worst setup path through the header decode's
output, on sign-off's extraction of each level (``scripts/metal_paths.tcl``),
into the head pop on every level. The fix spends 8.5 ps of it, against the
50 ps that the plan budgeted from the Liberty tables.

The spares cost the base 17 ps of setup and 7 ps of hold against
``edec_1g`` in sign-off. The setup loss is in the lanes' loop legs, where the
channel groups take free sites, and every leg still meets its budget. The
hold minimum is the chain head from ``scan_in[13]`` into
``u_table.desc_word[125]`` at TT, a port path that the flow closed at +1.3 ps
at FF, not a path of the spares.

Pictures
--------

``runs/edec_spare_layout.png`` is the base with its 82 groups framed, and
``runs/edec_metal_layout.png`` the ECO's corner of the routed layout, with
the seven rerouted nets and the two spares highlighted.

Checks of the new levels
------------------------

``make edec-spare-checks`` and ``make edec-metal-checks`` in the release
run:

* spares by kind and region, every logic cell within 18.90 um of a whole
  group (mean 9.93 um), the header group 1.81 um from the decode, every
  spare in place, unresized, tied and clocked, and its bad-input test;
* no constant-output cell but the 984 spare logic cells, listed apart;
* the floorplan check on the placed and final layout, the clock report at
  three corners, the placed netlist's equivalence and its bad-input test,
  hold cells, loop legs, scan shift through 16 chains and the reset
  simulation, for ``edec_spare``;
* spares used and left by kind, the GDS comparison (only M1 to M5 and V1 to
  V4 differ) and its bad-input test with a moved cell, 7 nets rerouted, the
  paths through the fix, ABC's proof of the ECO's netlist against the fixed
  RTL's synthesis with the base refuted, the error mask cases on both
  netlists, scan shift and the reset simulation, for ``edec_metal``;
* the views check at three corners on both, and their LEF abstracts against
  ``edec_1g``'s;
* the error mask cases on the fixed RTL, on release 1.2's and on the fix
  without the builder's term, and their bad-input test.

What stays open
---------------

* Hold of +2.6 ps on both new levels, against +9.6 ps on ``edec_1g``. The
  path's port net was priced by the placement estimate at 14.1 fF and is
  6.2 fF routed, so repair left one hold buffer where the routed path is
  24 ps faster (``runs/spare_cells.rst``). No hold pass on the routed
  extraction and no rebuild was tried.
* 82 groups where the plan estimated 57 to 77, because the whole south band
  needs cover.
* The equivalence checker gave no answer on the ECO's final netlist, and
  ABC's proof stands in, as for ``edec_eco2``.
* Spare flops and repair with spare buffers are planned and untried, and no
  net of the fix needed its wire above M5 kept.
* Every other level keeps DR-15 as a listed miss, and release 1.3's open
  items stay on ``edec_1g``.
