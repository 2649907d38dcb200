Release 1.7
===========

Release 1.7 is commit 5e8c597. It adds ``edec_rev_c_900``, which signs
revision C's database off at the 900 MHz grade, and builds the levels in
two chains side by side.

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of
5e8c597 in a folder beside the working copy, with an empty build folder. It
took 167.1 minutes, exited 0, and gave SIGNOFF PASS for each of the nine
levels:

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
``edec_rev_c``     pass    +35.9  +8.1 135.51 mW 1.81%      58,866
``edec_rev_c_900`` pass    +146.9 +8.1 128.31 mW 1.72%      58,866
================== ======= ====== ==== ========= ========== ======

Setup and hold are in ps, sign-off's worst over both modes and all corners.
``edec_rev_c`` and ``edec_rev_c_900`` are timed with the memories at 1.6.

The eight built levels gave their released figures. Their synthesized
netlists and final DEFs are byte-identical (``cmp``) to a serial build of
release 1.6's flow on a fresh clone of 12760b3 made earlier the same day,
and their GDS files differ only in the write dates of their records
(KLayout's ``strmcmp`` finds the layouts equal, and fails on two different
levels). ``edec_rev_c_900`` judged revision C's files with the same hashes
as ``edec_rev_c``'s run (``make edec-rev-c-900-compare``).

The end of ``edec_rev_c_900``'s report in the release run::

    PASS  slack        42 of 42 items passed, 146 s
    PASS  frozen       4 of 4 items passed, 158 s
    PASS  lvs          7 of 7 items passed, 278 s
    PASS  bench        16 of 16 items passed, 553 s
    PASS  power        4 of 4 items passed, 579 s
    PASS  ir           2 of 2 items passed, 709 s
    PASS  drc          3 of 3 items passed, 1025 s
    PASS  mutants      2 of 2 items passed, 1131 s
    figures: bench_cycles=18387 bench_tokens_per_cycle=0.965 power_mw=128.31
      period_ns=1.111 setup_slack_ns=0.14687 hold_slack_ns=0.008104
    SIGNOFF PASS edec_rev_c_900: 30 passed; not applicable: antenna, rebuilt,
      levels, faults

Its mutant draw left the five survivors that ``tb/README.rst`` lists, as
at 1 GHz.

Where the time goes
-------------------

Release 1.6's run left no log on this machine, so its flow was run again on
a fresh clone of 12760b3. That run built the eight levels one after another
and passed its first pair of sign-off runs with their released figures, and
then stopped, because the lock now holds ``edec_rev_c_900.limits.toml``,
which release 1.6 does not have, so both runs failed the lock check alone.
Its sign-off phase is taken from release 1.7's run, which signs off the same
eight levels with the same configurations.

============================== ===================== =====================
Phase                          Release 1.6           Release 1.7
============================== ===================== =====================
builds                         16.8 min (one after   11.4 min (two chains)
                               another, measured)
sign-off runs                  about 87.7 min, eight 106.1 min, nine
checks                         not measured here     49.7 min
total                          128 min (its record)  167.1 min
============================== ===================== =====================

Release 1.7's sign-off runs ended at 20.1, 40.8, 64.5, 87.7 and 106.0
minutes into the phase (``edec`` and ``edec_eco`` first, ``edec_rev_c_900``
alone last). The re-run of release 1.6's flow took 20.7 minutes for its
first pair against 20.1 here, so its eight runs are taken as the same
87.7 minutes. Its checks cannot be told from its total on this machine. The
checks phase of release 1.7 ran one target at a time: the baseline and its
ECOs 6.5 minutes, ``edec_eco2`` 3.6, ``edec_1g`` 3.0, ``edec_spare`` 3.5,
the mask cases and ``edec_metal`` 10.7, ``edec_rev_b`` 5.5, ``edec_rev_c``
14.8, ``edec_rev_c_900`` 0.6 and the tables 0.9. CI ran on the same commit
beside its last 21 minutes, from ``edec_metal`` to ``edec_rev_c``, so those
checks ran slower than they would alone. Before CI started, 88% of the cores
were idle in the checks phase.

The builds phase runs the baseline chain (``edec``, the kit update,
``edec_eco``, ``edec_eco2``) beside the 1 GHz chain (``edec_1g``,
``edec_spare``, ``edec_metal``, ``edec_rev_b``, ``edec_rev_c``). The longest
step is ``edec_eco2``'s patch and ECO (about 5 minutes), and the layout
runs left 67% of the cores idle on average over the phase, with at most
7.9 GB in use. The sign-off runs go two at a time on seven cores each and
keep every core busy, with up to 34.5 GB in use, so the ninth run adds
about 18 minutes. A first start of the release run, with every level in
one make at two jobs, stopped after 28 s: ``edec_metal``'s routed step
looked for ``edec_spare``'s final database before the phony target that
builds it had run. Each chain now runs one target at a time.

Revision C at 900 MHz
---------------------

Setup at SS on each run's extraction, by class of path
(``scripts/setup_classes.tcl``, our timer, ``make setup-classes``; the
``any`` row reads 0.7 ps above sign-off's worst on revision C's database),
and the memory legs at the 1.6 derate from ``doc/integration_budgets.rst``:

================================= ============= ================== =============
SS setup (ps)                     ``edec_eco2`` ``edec_rev_c_900`` ``edec_rev_c``
================================= ============= ================== =============
``core_clk``                      1111          1111               1000
core to core                      +18.1         +191.9             +80.9
from memory read data             +102.5        +147.6             +36.6
into memory inputs                +105.2        +154.8             +43.8
from input ports                  +229.3        +229.5             +229.5
to output ports                   +239.0        +318.9             +242.8
within ``fab_clk``                +491.0        +442.3             +442.3
``fab_clk`` to ``core_clk``       +934.5        +948.2             +837.2
``core_clk`` to ``fab_clk``       +919.6        +954.6             +843.6
worst (our timer)                 +18.1         +147.6             +36.6
sign-off's worst, both modes      +18.1         +146.9             +35.9
memory read data at 1.6           -13.1         +147.6             +36.6
memory inputs at 1.6              -13.1         +154.8             +43.8
hold SS / TT / FF                 +34.7 / +21.4 +23.7 / +12.6      +23.7 / +12.6
                                  / +9.8        / +8.1             / +8.1
power, workload at TT             126.99 mW     128.31 mW          135.51 mW
IR drop VDD / VSS                 1.71 / 1.85%  1.42 / 1.72%       1.52 / 1.81%
placed cells                      61,142        58,866             58,866
SLVT share (the flow's)           1.6%          12.8%              12.8%
utilization                       55.6%         55.7%              55.7%
DRC and LVS                       pass          pass               pass
================================= ============= ================== =============

``edec_eco2``'s constraints derate the memories 10%, so its rows as timed
are at 10% and its 1.6 rows come from the memory budget.

``edec_rev_c_900`` is ``edec_rev_c``'s layout, so hold, cells, threshold
shares, utilization, DRC and LVS are the same figures. Core-to-core, memory
and token port paths gain 111 ps at 1111 ps, and the scan ports on
``core_clk`` gain 66.7 ps (0.6 of the period is left inside). The bitstream
ports and the paths within ``fab_clk`` keep revision C's slack. The worst
path stays the symbol memory's read data into ``token_overflow``.

Power at 900 MHz
~~~~~~~~~~~~~~~~

=================== ============= ================== ==========
Power at TT (mW)    ``edec_eco2`` ``edec_rev_c_900`` Difference
=================== ============= ================== ==========
memories            111.30        111.30             -0.00
clock tree          5.32          6.35               +1.03
registers           8.94          9.07               +0.13
logic               1.42          1.58               +0.16
total               126.99        128.31             +1.32
of it, leakage      2.66          2.75               +0.09
=================== ============= ================== ==========

Revision C at 900 MHz draws 1.32 mW a block, 2.64 mW a chip, more than
``edec_eco2``. The memories are the same 111.30 mW. The clock tree takes
1.03 mW more: revision C's has 435 buffers, 393 of them BUFx12f, against
``edec_eco2``'s 386 and 263, because the 1 GHz flow builds it to 1 GHz
skew and slew, with copies of the memory clock gates, and repairs hold at
TT as well as FF. The registers and logic take 0.29 mW more, and leakage
0.09 mW, from the SLVT cells (12.8% against 1.6%) and the sizing that 1 GHz
took. A 900 MHz build of revision C on the same flow would keep that tree,
so by these reports it could save at most the 0.29 mW of registers and
logic and the leakage, about 0.3 mW a block. Only a tree built to 900 MHz
targets could win back the clock's 1.03 mW. Nothing was built to check this
estimate.

Checks
------

The own checks of ``make signoff`` ran after the sign-off runs.
``make edec-rev-c-900-checks`` ran these checks:

* revision C's cut run at 1.111 ns with its overflow and exact cases, and
  the twelve sign-off runs of the level's bench, each log checked for
  ``core_clk 1.111 ns``;
* setup by class, with its failing cases on a missing and a cut extraction;
* the comparison with revision C's sign-off run, with its failing case;
* the memory paths by leg at 1111 ps.

``make handoff-all`` gave the five handed databases' tables as committed.
Every own check of the target passed, among them the cut bench's case-name
check (``make eco2-cut-name-test``) in ``edec_eco2``'s checks and
``edec_rev_b``'s mask cases with its own cell models.

Not done
--------

* ``underrun_held`` was still not seen firing. ``make rev-c-held-test``
  tries five faulty copies of the moved check and fails (0 of 5). It stays
  outside the checks as a listed miss (``tb/README.rst``).
* CI (``.ci/run`` with an empty home on a clean clone) passed on 5e8c597 in
  21 minutes, beside the release run's checks. The commits after it change
  only documents and run records.
* Release 1.6's sign-off phase is an estimate from this run and its checks
  phase was not measured, as said above. The release run is 39 minutes
  longer than release 1.6's: the ninth sign-off run takes 18 minutes, and
  the checks, which leave most cores idle, still run one level at a time.
