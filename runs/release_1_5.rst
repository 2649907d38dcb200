Release 1.5: revision B of the 1 GHz base
=========================================

Release 1.5 is commit ec8d18e. It adds ``edec_rev_b``, the 1 GHz grade built
again from the fixed RTL (release 1.2's patches and the error mask fix) into
``edec_metal``'s slot, with hold timed at TT as well as FF and repaired on the
routed extraction, the port nets estimated as extraction finds them, a 10 ps
placement hold margin, the same spare groups, and a keep-out halo. It also
gives every handed database its clock table and memory budget
(``doc/integration_budgets.rst``, ``runs/handoff_tables.rst``).

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of ec8d18e
(``/work/rel15``, beside the working copy so that the lock was compared, with
an empty build folder) rebuilt the seven levels in 117.8 minutes and exited 0.
Every level gave SIGNOFF PASS at the release bars:

============== ========= ======================== ========= ===============
Level          Setup SS  Hold SS / TT / FF        Power     IR VDD / VSS
============== ========= ======================== ========= ===============
``edec``       +109.5 ps +34.4 / +19.7 / +8.5 ps  126.84 mW 1.70% / 1.84%
``edec_eco``   +103.4 ps +34.7 / +21.4 / +9.7 ps  126.95 mW 1.71% / 1.85%
``edec_eco2``  +18.1 ps  +34.7 / +21.4 / +9.8 ps  126.99 mW 1.71% / 1.85%
``edec_1g``    +74.3 ps  +25.0 / +15.4 / +9.6 ps  134.42 mW 1.49% / 1.81%
``edec_spare`` +57.1 ps  +6.2 / +2.6 / +3.8 ps    135.96 mW 1.49% / 1.82%
``edec_metal`` +57.1 ps  +6.2 / +2.6 / +3.8 ps    135.96 mW 1.49% / 1.82%
``edec_rev_b`` +41.3 ps  +25.2 / +16.2 / +7.9 ps  136.34 mW 1.55% / 1.81%
============== ========= ======================== ========= ===============

The six released levels gave release 1.4's figures, and their synthesized
netlists and final DEFs are byte-identical (``cmp``) to release 1.4's run of
2c173fd (``edec_eco`` has no synthesis of its own). ``edec_rev_b``'s final DEF
is byte-identical to the development build that the recorded sign-off run
judged. Every own check of ``make signoff`` passed after the runs, among them
``make edec-rev-b-checks``, and the committed clock and memory tables of
``edec_eco2`` and ``edec_metal`` came out unchanged. CI (``.ci/run`` with an
empty HOME on a clean clone) passed on 807b18a, which has ec8d18e's flow, in
889 s. ::

    PASS  frozen       4 of 4 items passed, 120 s
    PASS  slack        42 of 42 items passed, 151 s
    PASS  ir           2 of 2 items passed, 827 s
    PASS  drc          3 of 3 items passed, 1032 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS edec_rev_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

In its report the goal item reads ``hold_slack_ns: 0.007909 (at least
0.006)``, and each frozen item (ports, pins, pin order, outline against
``edec_metal``'s final DEF) ``0 changes``.

A first release run, on 9befdac, was stopped once its builds were done,
because ``edec_rev_b``'s first sign-off run had failed the record check
alone (no recorded row yet), which would have failed the release. Its six
released levels' netlists and final DEFs already matched release 1.4's
byte for byte. The recorded run and the checks' fixes followed, and the
release run above started afresh.

Before and after
----------------

``edec_spare`` and ``edec_metal`` are release 1.4's levels, whose figures the
release run gave again. Sign-off figures come from the release run, flow
figures from the level's own stage reports (``final_figures.txt``,
``hold_route/``), delay cells from ``make hold-report`` (``hold_cells.py`` on
the final netlist, by where a chain of delay cells ends) and spares from the
spare check.

============================== ======================== ======================== ========================
Figure                         ``edec_spare``           ``edec_metal``           ``edec_rev_b``
============================== ======================== ======================== ========================
setup at SS (sign-off)         +57.1 ps                 +57.1 ps                 +41.3 ps
hold at SS / TT / FF           +6.2 / +2.6 / +3.8 ps    +6.2 / +2.6 / +3.8 ps    +25.2 / +16.2 / +7.9 ps
hold goal                      none                     none                     +6 ps, met
power, workload at TT          135.96 mW                135.96 mW                136.34 mW
IR drop, VDD / VSS             1.49% / 1.82%            1.49% / 1.82%            1.55% / 1.81%
placed cells (sign-off)        60,852                   60,852                   59,232
delay cells, chains ending on  2,249 / 156 / 176 / 172  as ``edec_spare``        557 / 240 / 152 / 195
scan SI / SRAM / D / other
placement hold margin          15 ps                    15 ps                    10 ps
routed pass                    none                     none                     1 round, no repair
                                                                                 needed (0 cells)
utilization (sign-off)         55.9%                    55.9%                    55.8%
fast threshold share (flow)    10.3%                    10.3%                    11.7%
router markers, whole layout   1 (M2 at the keep-out)   1 (M2 at the keep-out)   0
spare groups, worst reach      82, 18.90 um             82 (2 spares used)       82, 18.74 um
spare flops alone on a leaf    4                        4                        6
============================== ======================== ======================== ========================

The placement hold margin came from the clock-tree database's hold
histogram and the routing loss on release 1.4's ``edec_spare``
(``runs/hold_margin_rev_b.rst``). On ``edec_rev_b``'s own restitched
database 259 pins lie under the 10 ps margin, against 1,834 under 15 ps on
``edec_spare``, most of them scan inputs (152 against 1,536). Its loss from
the corrected estimate to the final extraction, by endpoint, has a median of
-0.1 ps, a 90th percentile of 2.6 ps and a 99th of 16.3 ps at FF
(``build/edec_rev_b/estimate_bias/report.txt``), as on ``edec_spare``.

The port nets' estimate on ``edec_rev_b`` (its ``repair.odb`` with the
correction, against ``final.odb`` and ``final.spef``) is 167.1 fF of wire
against 164.8 fF extracted over the 273 nets (ratio 0.96 on average, 0.60 to
1.45). ``scan_in[13]`` is estimated at 8.02 fF against 5.52 fF extracted;
release 1.4's estimate was 13.59 fF against 5.67 fF.

The final build's detailed route met the hold goal at TT and FF in our
extraction (+17.8 and +9.3 ps), so the pass timed it once and added nothing.
Its repair ran on the earlier builds (``runs/routed_hold_pass.rst``), at
most 257 cells and 494 rerouted nets in one round, and its stop is shown by
``make hold-route-stop-test`` on ``edec_spare``'s routed database.

Sign-off's worst hold is +7.9 ps at FF, from ``spare_g80_flop`` into
``u_lane3.lz77_min_symbol[3]`` (a scan link). The flow read +9.3 ps at FF,
so here sign-off is 1.4 ps below the flow, the other way round from
``edec_spare``'s chain head. Setup's worst path is lane 2's symbol memory
into ``token_underrun`` at +41.3 ps, the same path class as ``edec_spare``'s
+57.1 ps, with about 14 ps more logic delay in our extraction. Every loop leg
meets 1.0 ns in our extraction, the symbol legs with 33.5 to 45.8 ps
(``make edec-rev-b-loops``). Lane 3's memories reach their planned advance
in this tree (90.3, 90.2, 71.6 and 71.4 ps against 90 and 70), where
``edec_1g`` left two of them at 36 and 42 ps.

Own checks
----------

``make edec-rev-b-checks`` ran on the release run's build: the floorplan
check on the placed and final layout with the halo item, and its test on rows
stretched to the keep-out's edge (175 rows within the halo, failed as it
must), the clock report at SS, TT and FF, equivalence of the synthesized and
placed netlists and its bad-input test, ABC's proof of the final netlist
against the fixed RTL's synthesis, the hold cells, the views in a two-copy
top at three corners, scan shift through the 16 chains and the reset
simulation of the final netlist, the four error mask cases on the final
netlist, the constant-cell check (only spares), the spare check on the placed
and final layout with its bad-input test, the router's check of the whole
layout (0 violations), the routed pass's stop test, the loop legs and the
picture. The equivalence checker itself gave no answer on the final netlist
(``tools/README.rst``), so it is not a step of the checks.

The spare check lists six spare flops alone on their clock leaf
(``spare_g61``, ``g64``, ``g66``, ``g70``, ``g71`` and ``g77``), each stitched
between flops of other leaves. The other 76 sit beside a scan flop of their
own leaf.

The clock and memory budget tables of ``edec_eco2`` and ``edec_metal`` came
out of the release run as committed. ``edec_rev_b``'s were written by the
run for the first time and committed after it with their generator.

Not done
--------

* The routed pass's repair did not run on the released ``edec_rev_b``,
  because its route met the goal.
* ``edec_metal`` keeps +2.6 ps of hold at TT, and ``edec_eco2`` DR-15 and
  its +18.1 ps. Neither was rebuilt.
* The memory budget is an estimate. Scaled like the cells on the same paths
  (a ratio of 1.416), ``edec_rev_b``'s worst memory path, the symbol and
  history memories' read data, misses by 27.8 ps, and ``edec_metal``'s by
  10.9 ps (``doc/integration_budgets.rst``). The budget script reads
  ``edec_rev_b``'s worst setup at +41.1 ps where sign-off gives +41.3 ps.
  Nothing was changed for it: the 10% derate is sign-off's bar and passes.
