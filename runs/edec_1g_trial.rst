Trial of edec_1g at 1.0 ns with the released floorplan
========================================================

The first build of edec_1g ran the released stages unchanged, with only the
level's constraints (1.0 ns), the updated kit and a 20 ps repair margin: the
released floorplan, regions and grid, memory buffers hung on each lane's
gated clock at a planned 70 ps, and the scan enable tree from repair. The
loop legs were read with ``scripts/eco_loops.tcl`` (placement mode before the
routed views existed) on each stage's database, worst lane of each leg, at SS
with the updated RC.

.. list-table::
   :header-rows: 1

   * - Leg
     - Plan at 1.0 ns (same layout as 1.111 ns)
     - Trial, placement (ideal clocks, 70 ps planned)
     - Trial, after the trees and repair
     - Trial, routed (own extraction)
   * - context
     - +65.6 (lane 0)
     - +92.0 (lane 2)
     - +40.5 (lane 2)
     - +115.1 (lane 3)
   * - compare
     - +5.9 (lane 1)
     - +101.8 (lane 0)
     - +24.3 (lane 0)
     - +74.9 (lane 0)
   * - peek
     - at best -15.6
     - +89.4 (lane 0)
     - +7.4 (lane 2)
     - +74.7 (lane 0)
   * - symbol
     - -15.6 (lane 3)
     - +85.1 (lane 0)
     - +25.3 (lane 2)
     - +62.2 (lane 0)
   * - value
     - +8.7 (lane 0)
     - +115.1 (lane 1)
     - +52.5 (lane 1)
     - +103.4 (lane 3)

The plan's column scaled the release 1.2 layout to 1.0 ns. The trial is far
better because synthesis and repair now see the 1.0 ns clock: repair swapped
10.1% of the cells to the fast threshold at placement and met every leg with
85 ps or more before the trees. After the trees the peek path was the
block's worst (+7.4 ps, ``u_lane2.head_bits[9]`` into ``u_lane2.u_sym``), as
DR-12 predicted. Routed and extracted, every path met timing: +62.2 ps of
setup at SS, +7.3 ps of hold at FF, 61,408 cells, 8,777.3 um2, 10.3% fast
threshold, no overflow and no router violation.

The clock stage showed what DR-13 described. The memory buffers reached
their planned 70 ps only on some memories: lane 0's symbol memory came 7.6 ps
before its lane's registers at SS (3.8 ps at FF), the others 28 to 86 ps, and
the lanes' registers arrived at 290 to 320 ps against a tree built for the
rest. The peek and symbol legs after repair met each other at 0 to 55 ps of
symbol advance lane by lane (lane 0 near 0, lane 1 near 55), which set the
first plan of 30 ps for the symbol memories and 70 ps for the rest.

A sign-off run of this trial (``build/signoff/edec_1g_trial``) is recorded
below.

The sign-off run of the trial at the 1.0 ns limits was stopped after 24 of
its checks had passed, among them frozen (ports, pins, order and outline
against edec_eco2), equiv, slack, electrical, corners, routing, lvs, bench
(16 items, with the twelve runs at 1.0 ns), coverage, gatesim and rtl. Its
drc, mutants, power and IR checks did not run, and it gave no figures file.
It was stopped to free the build folder for the level's build with the gate
copies.
