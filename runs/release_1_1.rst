Release 1.1
===========

Release 1.0 (commit 6662467) signed off both levels with 64,953 placed cells,
6,834 of them hold cells, on an unfenced placement. Release 1.1 takes the
same RTL, outline, SRAM sites and pins and recovers what that layout spent
beyond the data flow. The testbench and its cases are locked for this job and
were copied again from the lock (they were unchanged), with no pending list.

What changed
------------

* The memories are clocked about 70 ps (SS) ahead of their lanes' registers,
  so their inputs meet the models' 50 ps of hold without delay cells, and the
  same advance is an ideal latency on their clock pins before the trees
  (``runs/memory_clock_advance.rst``). This answers the hold cells on the
  SRAM pins at their cause. The table builder's write data needs no shared
  delay ahead of its split once the memories are early, so that was not
  built.
* Global placement fences each lane, its context map and output stream
  included, in its own column, and the table builder and packet unit in the
  north band (``runs/placement_regions.rst``). The floorplan check holds the
  shares, and ``scripts/region_shares.py`` measures them.
* The pins stand where release 1.0 placed them (``flow/pin_positions.tcl``
  from ``scripts/freeze_pins.py``). Without it the regions had moved 217 of
  279 pin statements.
* The lane regions keep 4 um from the memories, because at 2 um global route
  overflowed by one track on M6 at a descriptor pin edge.
* The restitch connects only the scan_out port buffer as a chain's tail and
  proves that it changed no functional connection (``runs/restitch_tail.rst``).
  Its old tail walk had rewired a shared inverter on the first sign-off run
  of the new layout.
* The ECO check counts decoupling cells with the fill, and a bad-input case
  that moves 8.2% of the functional cells fails.
* ``make hold-report`` bins hold slack before repair by pin class.

Results
-------

From the sign-off runs with ``--record`` on the baseline of commit 21bd8e7
and the ECO of commit 8516b72 (SIGNOFF PASS for both levels) and the
project's scripts on the same build:

============================================== ============ ============ ============
Figure                                         Release 1.0  Release 1.1  Target
============================================== ============ ============ ============
hold cells whose chain ends on an SRAM pin     3,740        787          at most 1,870
hold cells in all                              6,834        3,098        at most 4,500
placed cells (without fill and taps)           64,953       60,611       lower
cell area                                      8,996.7 um2  8,699.1 um2  lower
power, workload at TT                          128.3 mW     126.8 mW     no higher
routed wire                                    565,720 um   525,148 um   no longer
each lane's cells in its own column            not measured 98.4-98.8%   at least 90%
setup at SS, baseline, worst of both modes     +99.1 ps     +109.5 ps    at least +25 ps
hold at FF, baseline                           +8.8 ps      +8.5 ps      at least +6 ps
hold at FF, ECO                                +10.9 ps     +9.7 ps      at least +6 ps
global route, tightest area                    120%         114%         lower, no overflow
============================================== ============ ============ ============

The shares come from ``scripts/region_shares.py`` on the final DEF: lanes 0
to 3 hold 98.6, 98.5, 98.4 and 98.8% of their cells in their own columns,
each context map 576 of 576, each output stream 212 of 212, the table builder
98.8% and the packet unit 99.3% in the north band. Global route's tightest
area is 114% of what detailed routing can fill (1.3% of the die above 100%)
with no overflow. Hold cells by the end of their chains (``make
hold-report``): 1,985 on scan SI pins, 787 on SRAM pins, 210 on flop D pins
and 116 on other logic. Before repair 2,376 pins lie under the 15 ps hold
margin (release 1.0: 4,618), 559 of them SRAM inputs (2,732).

The worst setup path is a read of lane 3's symbol memory into
``token_underrun`` (+109.5 ps). The worst hold at FF is a scan link in the
output unit (+8.5 ps). The worst static drop is 1.70% on VDD and 1.84% on VSS
at TT, both at lane 0's memory clock buffers, which stand together beside
the lane's clock gate (release 1.0: 1.45% and 1.72% at history memories).
The fill holds 71,335 decoupling cells, about 334 pF.

The first sign-off run of the ECO level failed its slew check: two pins at
335 ps at SS against 320 ps, behind a NOR4xp25 in the packet unit whose
inputs are all tied. The baseline had met the same limit there by 0.4 ps at
the old RC. Our timer holds such a cell's output constant and gives it no
slew, so the ECO's repair had left it. The ECO stage now sizes up each of the
35 cells with a constant output to the next cell of its function, and the
sign-off configuration's frozen table keeps the ports, the clock tree and the
logic up to sizes instead of every cell. The ECO then changed 35 of 60,611
instances (0.06%), rerouted 68 nets, used no withdrawn cell at any stage and
kept the SRAMs, pins and keep-out. At the new RC its worst setup is +103.4 ps
(the same read of lane 3's symbol memory), hold at FF +9.7 ps, the worst
slew 310.4 ps of 320 at SS (a scan input in lane 0's context map), power
127.0 mW, and the drops 1.71% and 1.85%. The memory legs of every lane's
token loop lose 6 to 10 ps to the update (``make eco-loops``).

The clean release run
---------------------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 3a0fe8e,
beside the working copy so that the lock was compared, with an empty build
folder, took 41.5 minutes (while CI ran on another clone for the first 11).
It rebuilt both levels and gave:

.. code-block:: text

   SIGNOFF PASS edec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS edec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs held the release bars, and their figures equal the recorded ones
(edec setup 0.10945 ns, hold 0.008522 ns, 126.84 mW; edec_eco 0.10336 ns,
0.009749 ns, 126.95 mW). Every own check then passed: the floorplan check on
the placed and final layout with the region shares and its bad-input test,
the equivalence of the synthesized netlist, the clock report at three
corners, the reset simulation, the ECO check (35 of 60,611 resized) with its
bad-input cases on the placed and the final DEF, the decoupling report, the
ECO loop analysis (no withdrawn cell in any stage), the views check on both
levels, the pin tables equal to the committed ones, and the scan shift
through all 16 chains of both final netlists. The restitch reported its
functional connections unchanged at 167,675 input pins. CI (``.ci/run`` with
an empty HOME) passed on a clean clone of the same commit in 11 minutes.

Not done or not met
-------------------

* The memory buffers load each lane's gated clock after the tree is built,
  so the lanes' registers arrive 18 to 40 ps after those of the table
  builder, packet unit and output unit at SS, and the clock report's
  ``core_clk`` skew rose from 28 to 58 ps at SS. Timing closes with it, but a
  tree built with those loads in place was not tried.
* The symbol memories stand up to 100 um from their lane's clock gate and are
  only 33 to 48 ps ahead, so they keep about 250 delay cells on their write
  data.
* The regions hold global placement only. Nothing holds cells in them later,
  and only the floorplan check measures it.
* Each comparison of an idea rests on a single run.
