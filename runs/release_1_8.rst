Release 1.8
===========

Release 1.8 is commit 80b1478. It lays revision C out again from its RTL
with the four port mends and signs that database off at both grades
(``port_mends.rst``). No level is added.

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of
80b1478 in a folder beside the working copy, with an empty build folder. It
took 101.2 minutes, exited 0, and gave SIGNOFF PASS for each of the
nine levels:

================== ======= ====== ==== ========= ========== ======
Level              Verdict Setup  Hold Power     IR (worst) Cells
================== ======= ====== ==== ========= ========== ======
``edec``           pass    +109.5 +8.5 126.84 mW 1.84%      60,611
``edec_eco``       pass    +103.4 +9.7 126.95 mW 1.85%      60,611
``edec_eco2``      pass    +18.1  +9.8 126.99 mW 1.85%      61,142
``edec_1g``        pass    +74.3  +9.6 134.42 mW 1.81%      59,803
``edec_spare``     pass    +57.1  +2.6 135.96 mW 1.82%      60,852
``edec_metal``     pass    +57.1  +2.6 135.96 mW 1.82%      60,852
``edec_rev_b``     pass    +41.3  +7.9 136.34 mW 1.81%      59,232
``edec_rev_c``     pass    +30.2  +8.9 135.44 mW 2.62%      59,308
``edec_rev_c_900`` pass    +141.2 +8.9 128.24 mW 2.38%      59,308
================== ======= ====== ==== ========= ========== ======

Setup and hold are in ps, sign-off's worst over both modes and all corners.
``edec_rev_c`` and ``edec_rev_c_900`` are timed with the memories at 1.6.

The seven other built levels gave their released figures. Every level's
synthesized netlist and final DEF is byte-identical (``cmp``) to the build
in the working copy from which the recorded runs of ``edec_rev_c`` and
``edec_rev_c_900`` came, so the release judged the database of those runs,
and both gave the figures in ``runs/signoff.csv`` again (the record check
passes at the release bars).

The end of ``edec_rev_c_900``'s report in the release run::

    PASS  frozen       4 of 4 items passed, 66 s
    PASS  slack        42 of 42 items passed, 104 s
    PASS  bench        16 of 16 items passed, 122 s
    PASS  lvs          7 of 7 items passed, 160 s
    PASS  power        4 of 4 items passed, 345 s
    PASS  ir           2 of 2 items passed, 456 s
    PASS  drc          3 of 3 items passed, 626 s
    PASS  mutants      2 of 2 items passed, 700 s
    figures: bench_cycles=18387 bench_tokens_per_cycle=0.965 power_mw=128.24
      period_ns=1.111 setup_slack_ns=0.14119 hold_slack_ns=0.008903
    SIGNOFF PASS edec_rev_c_900: 30 passed; not applicable: antenna, rebuilt,
      levels, faults

Phases
------

============================== ===================== =====================
Phase                          Release 1.7           Release 1.8
============================== ===================== =====================
builds                         11.4 min              6.8 min
sign-off runs                  106.1 min             64.0 min
checks                         49.7 min              30.4 min
total                          167.1 min             101.2 min
============================== ===================== =====================

The sign-off runs ended at 12.3, 24.8, 38.2, 52.1 and 63.9 minutes into the
phase, against 20.1, 40.8, 64.5, 87.7 and 106.0 in release 1.7. The
configurations and thread counts are release 1.7's, and this machine ran
them faster, so the phases are not compared further.

Revision C at both grades
-------------------------

Setup at SS on the sign-off extraction by class of path
(``scripts/setup_classes.tcl``, our timer, from revision C's checks in the
working copy on the same database):

================================= ============= ================== =============
SS setup (ps)                     ``edec_eco2`` ``edec_rev_c_900`` ``edec_rev_c``
================================= ============= ================== =============
``core_clk``                      1111          1111               1000
core to core                      +18.1         +199.4             +88.4
from memory read data             +102.5        +134.3             +23.3
into memory inputs                +105.2        +134.3             +23.3
from input ports                  +229.3        +249.9             +194.5
to output ports                   +239.0        +296.7             +185.7
within ``fab_clk``                +491.0        +464.0             +464.0
``fab_clk`` to ``core_clk``       +934.5        +940.1             +829.1
``core_clk`` to ``fab_clk``       +919.6        +941.8             +830.8
worst (our timer)                 +18.1         +134.3             +23.3
sign-off's worst, both modes      +18.1         +141.2             +30.2
================================= ============= ================== =============

On this database our timer reads 6.9 ps below sign-off's worst, where it
read 0.7 ps above on release 1.7's. Its worst path runs from lane 0's
descriptor memory to its symbol memory, whose clock feeds now hang on
``clknet_1_0__f_core_clk`` and on a leaf of the same tree, and the
difference was not traced further. Our timer's figure is the lower, so the
memory budget in ``doc/integration_budgets.rst``, which uses it, errs on the
safe side.

Every own check of ``make signoff`` passed, among them revision C's directed
benches with their runs before the mends, its memory paths, setup classes,
loop checks and the router's check of the whole layout, and the hand-off
tables and the pin table came out as committed. The clone's working tree was
clean after the run, the regenerated layout pictures included.
