Release 1.3: the 1 GHz grade
============================

Release 1.3 adds level ``edec_1g``, a faster grade of the block for the same
slot on the chip: ``core_clk`` at 1.0 ns at SS, ``fab_clk`` at 1.25 ns,
release 1.2's function, and ``edec_eco2``'s die, pins, pin order and keep-out.
It is built from release 1.2's patched RTL on the updated kit, from synthesis
to GDS and views, by the released stages with the level's settings
(``flow/edec_1g.tcl``). The released levels ``edec``, ``edec_eco`` and
``edec_eco2`` build exactly as before (``level_settings.rst``).

What was done
-------------

* The flow's constraints, kit folder, margins and build folder became
  settings with the released values as defaults, and the released levels'
  netlists and DEFs were compared before and after (DR-14,
  ``level_settings.rst``).
* The 1.0 ns constraints differ from the released ones in the core period
  alone (``constraints/edec_budgets.sdc`` holds the rest). Crossings,
  uncertainty, port budgets and exceptions were read again at the new
  ratio: a token port leaves 575 ps inside the block, the crossings' bound of
  one core period is still shorter than either period, and each exception's
  reason holds (``doc/plan.rst``, Release 1.3).
* A trial with the released floorplan and memory advance met timing after
  routing (+62.2 ps), with the peek path as the block's worst after repair,
  as DR-12 said (``edec_1g_trial.rst``).
* The memories are clocked by copies of their lane's clock gate, with a
  planned advance per memory (DR-13, ``memory_clock_gates.rst``).
* The ``scan_en`` tree is planned at placement (``scan_enable_tree.rst``),
  and synthesis folds constants across unit borders, so no cell has a
  constant output (``constant_cells.rst``).
* Threshold and size come from repair, which swapped 10.6% of the cells to
  the fast threshold against the 32% limit. The floorplan (columns, SRAM
  sites, orientations, north band, regions and grid) is release 1.2's,
  because every loop leg met timing with it, and no RTL change was needed.
  The repair margin is 20 ps, for what routing takes from the estimate.

Before and after
----------------

``edec_eco2`` figures come from release 1.2's clean release run
(``release_1_2.rst``) and, where a row names one of our scripts, from that
script on a build of release 1.2's flow in this job (its final DEF is
byte-identical to the clean build of commit 88825d5). ``edec_1g`` figures come
from the clean release run below, and the own rows from our scripts on its
build. Setup is at SS, hold at FF, power and IR drop at TT for the workload.

============================================== ==================== ====================
Figure                                         ``edec_eco2``        ``edec_1g``
============================================== ==================== ====================
core clock                                     1.111 ns             1.000 ns
setup, worst of both modes (sign-off)          +18.1 ps             +74.3 ps
setup, our extraction                          +0.1 ps              +70.4 ps
hold, worst (sign-off)                         +9.8 ps              +9.6 ps
power, workload at TT                          126.99 mW            134.42 mW
static IR drop at TT, VDD / VSS                1.71% / 1.85%        1.49% / 1.81%
placed cells (without fill and taps)           61,142               59,803
synthesized cells (sign-off's count)           52,194               51,991
cell area                                      8,744.9 um2          8,744.1 um2
utilization (cells, taps, macros)              55.6%                55.6%
fast threshold share (flow figures)            1.6%                 10.6%
hold cells: all / on SRAM pins / on scan links 3,098 / 787 / 1,970  3,186 / 402 / 2,384
cells with a constant output                   386 (47 all tied)    0
core_clk skew, clock report, SS                57.5 ps              27.6 ps
core port registers' skew, SS / FF             52.6 / 30.6 ps       20.7 / 13.5 ps
lanes' registers, mean arrival at SS           268 to 285 ps        253 to 266 ps
workload, tokens a cycle                       0.965                0.965
throughput                                     869 Mtokens/s        965 Mtokens/s
routed wire (sign-off)                         535,893 um           515,292 um
============================================== ==================== ====================

The hold cells are counted by ``scripts/hold_cells.py`` on the final netlists,
the constant cells by ``scripts/constant_cells.py``, the skews and advances by
``scripts/clock_report.tcl`` and the loop legs by ``scripts/eco_loops.tcl``.
``edec_1g`` has more delay cells on scan links (2,384 against 1,970), since its
lanes' gated trees changed with the copies and the chains are restitched by
clock leaf as before, and fewer on SRAM pins. Power and IR drop are the
sign-off command's; the project has no power script of its own. The worst
drop on ``edec_1g`` is at lane 3's first history memory (VSS) and lane 2's
(VDD), no longer at lane 0's memory clock buffers. The power rises with the
clock (134.4 against 127.0 mW), less than the 11% of the clock, because the
memories' fixed 3 mW each is most of it.

The clock report gives ``core_clk`` a mean insertion delay of 259.4 ps at
SS, 195.4 ps at TT and 160.0 ps at FF on ``edec_1g`` (266.0, 200.4 and
164.1 ps on ``edec_eco2``), and ``fab_clk`` 105.1, 77.8 and 62.3 ps.

Each memory's advance (the lane registers' mean arrival less the memory's,
in ps) and the hold at its pins at FF, from the clock report:

.. list-table::
   :header-rows: 1

   * - Memory
     - ``edec_eco2`` SS
     - ``edec_1g`` SS
     - ``edec_eco2`` FF
     - ``edec_1g`` FF
     - ``edec_1g`` hold at FF
   * - ``u_lane0.u_desc0``
     - 81.0
     - 75.7
     - 46.2
     - 47.4
     - 33.1
   * - ``u_lane0.u_desc1``
     - 69.4
     - 84.0
     - 42.9
     - 57.3
     - 40.5
   * - ``u_lane0.u_hist0``
     - 67.7
     - 67.8
     - 41.5
     - 49.2
     - 34.0
   * - ``u_lane0.u_hist1``
     - 72.8
     - 61.1
     - 37.9
     - 42.1
     - 33.0
   * - ``u_lane0.u_sym``
     - 76.1
     - 33.3
     - 41.1
     - 24.6
     - 17.5
   * - ``u_lane1.u_desc0``
     - 63.0
     - 73.2
     - 34.5
     - 50.8
     - 36.5
   * - ``u_lane1.u_desc1``
     - 58.1
     - 79.4
     - 36.9
     - 55.0
     - 36.2
   * - ``u_lane1.u_hist0``
     - 69.6
     - 61.1
     - 41.5
     - 44.5
     - 24.8
   * - ``u_lane1.u_hist1``
     - 62.5
     - 56.6
     - 33.8
     - 42.1
     - 22.5
   * - ``u_lane1.u_sym``
     - 57.6
     - 40.7
     - 29.0
     - 31.9
     - 21.8
   * - ``u_lane2.u_desc0``
     - 66.7
     - 84.4
     - 36.9
     - 56.8
     - 38.9
   * - ``u_lane2.u_desc1``
     - 63.2
     - 79.1
     - 40.7
     - 54.6
     - 40.4
   * - ``u_lane2.u_hist0``
     - 72.9
     - 63.7
     - 43.2
     - 44.7
     - 25.7
   * - ``u_lane2.u_hist1``
     - 67.4
     - 60.6
     - 37.3
     - 41.0
     - 21.5
   * - ``u_lane2.u_sym``
     - 63.0
     - 40.1
     - 33.0
     - 26.9
     - 17.4
   * - ``u_lane3.u_desc0``
     - 65.7
     - 36.4
     - 36.0
     - 24.0
     - 19.6
   * - ``u_lane3.u_desc1``
     - 60.9
     - 83.2
     - 38.6
     - 52.6
     - 30.3
   * - ``u_lane3.u_hist0``
     - 72.9
     - 71.5
     - 43.5
     - 43.1
     - 24.9
   * - ``u_lane3.u_hist1``
     - 65.5
     - 41.5
     - 35.3
     - 27.5
     - 22.2
   * - ``u_lane3.u_sym``
     - 62.2
     - 29.6
     - 32.0
     - 18.1
     - 17.0

Each lane's loop legs at SS, worst slack in ps, ``edec_eco2`` at 1.111 ns /
``edec_1g`` at 1.0 ns, our extraction at the updated RC (``make eco2-loops``,
``make edec-1g-loops``):

.. list-table::
   :header-rows: 1

   * - Lane
     - context
     - compare
     - peek
     - symbol
     - value
   * - 0
     - +176.6 / +144.4
     - +170.2 / +90.5
     - +114.9 / +79.1
     - +115.6 / +89.6
     - +120.1 / +120.9
   * - 1
     - +194.2 / +160.5
     - +116.9 / +93.5
     - +123.7 / +94.7
     - +100.9 / +73.3
     - +121.7 / +112.5
   * - 2
     - +177.5 / +171.2
     - +153.9 / +118.9
     - +137.3 / +106.1
     - +99.9 / +83.3
     - +132.5 / +116.2
   * - 3
     - +196.8 / +142.1
     - +141.2 / +70.5
     - +130.7 / +99.6
     - +95.4 / +70.4
     - +140.3 / +116.7


The symbol leg is each lane's worst or near it, and lane 3's compare leg,
whose descriptor memory reached 36 ps of its planned 90, is level with it.
The peek path (DR-12) is 79 to 106 ps in every lane.

.. image:: edec_1g_layout.png
   :width: 480

Sign-off runs of the level
--------------------------

The first full sign-off run of the level's build passed 27 checks and failed
three:

.. code-block:: text

   ERROR power   error run: power.workload is plusargs, or one of the bench's runs:
                 test=workload,period_ns=1.0, test=loop,period_ns=1.0, ...
   ERROR ir      (the same)
   ERROR record  error run: runs/signoff.csv has no row for edec_1g: run once with --record, and commit it

The configuration had kept ``edec_eco2``'s ``workload = "test=workload"``,
while every run of the level's bench carries ``+period_ns=1.0``. With
``test=workload,period_ns=1.0`` a second run with ``--record`` passed every
check (SIGNOFF PASS, 29 passed), and its figures row went into
``signoff.csv`` with commit 3c1e55e.

The clean release run
---------------------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 3c1e55e,
beside the working copy so that the lock was compared, with an empty build
folder, took 114.5 minutes and ended with exit 0. It rebuilt the four levels
and gave:

.. code-block:: text

   SIGNOFF PASS edec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS edec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS edec_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS edec_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

``edec``, ``edec_eco`` and ``edec_eco2`` gave release 1.2's figures exactly
(setup 0.109453, 0.103363 and 0.018068 ns, hold 0.008522, 0.009749 and
0.009771 ns, 126.84, 126.95 and 126.99 mW), and their synthesized netlists
and final DEFs are byte-identical to the clean build of 88825d5
(``level_settings.rst``). ``edec_1g`` gave setup 0.07426 ns, hold 0.00957 ns,
134.42 mW, IR drop 1.49% on VDD and 1.81% on VSS, 0.965 tokens a cycle and
515,292 um of wire, the figures of its recorded run. Every own check then
passed: the released levels' checks as in release 1.2, and for ``edec_1g`` the
floorplan check on the placed and final layout, the clock report at three
corners, the equivalence of the synthesized and placed netlists with the
placed check's bad-input test, the hold cell count, the views check at three
corners, the scan shift through all 16 chains and the reset simulation of its
final netlist, no cell with a constant output, the loop analysis against
``edec_eco2`` and the picture. The build's ``edec_1g`` netlist, DEF, loop
figures and clock report are the same as those of the working build from
which the figures above were first read, and its LEF abstract is the same
file as ``edec_eco2``'s.

CI (``.ci/run`` with an empty HOME) passed on clean clones of commits 08ddfe9
(17.5 minutes) and f083e8a (23.9 minutes with four jobs, beside the release
run).

Not done or not met
-------------------

* Lane 3's first descriptor memory and second history memory reach 36 and
  42 ps of their planned 90 and 70 ps, because even a feed with a repeater
  from the tree's upper nets breaks the 80 ps slew bound there. Timing and
  hold meet, with two hold cells on lane 3's compare path.
* The gate copies' feed buffers go on the tree after it is built; a tree
  built with the copies' clock pins as sinks was not tried.
* The ``scan_en`` tree meets its flow budget by a few picoseconds after
  repair, and repair still adds about 60 buffers below its leaves. The flow
  constraint behind it (``scan_en`` from the fabric clock into core
  registers within one core period) is the flow's alone; sign-off holds
  ``scan_en`` low in functional mode.
* Power and IR drop were measured by the sign-off command only.
* The loop legs moved by 10 to 20 ps from run to run through repair, and
  each idea was judged on one routed build (the flow takes under three
  minutes to the routed database), not at placement.
* ``edec_eco2``'s setup margin (+18.1 ps) and release 1.1's open items stay
  as they were on the released levels.
