Sign-off from a clean checkout
==============================

One ``make signoff`` ran on a fresh clone of commit 7d722d1 in a folder
beside the working copy, with no build folder at all: ``build/`` was made
by the flow itself. It exited 0 and gave SIGNOFF PASS for each of the nine
levels (``edec``, ``edec_eco``, ``edec_eco2``, ``edec_1g``, ``edec_spare``,
``edec_metal``, ``edec_rev_b``, ``edec_rev_c``, ``edec_rev_c_900``), and
every own check of the checks phase passed. The clone's tree was clean
after the run.

Every figure of the nine reports equals the row in ``runs/signoff.csv`` to
the precision written there (six significant digits), so the levels came out
at their released figures. The sign-off flags were the defaults, not the
release bars.

============================== ==========
Phase                          Time
============================== ==========
builds                         11.0 min
sign-off runs                  104.3 min
checks                         49.7 min
total                          165.0 min
============================== ==========

CI (``.ci/run`` with an empty HOME on a clean clone of f1667b5) ran on the
same machine during the last 21 minutes of the checks phase, so that phase's
time is not a figure of the checks alone. CI passed in 1,286 s and closed on
``ci: 30 passed, 0 failed``. Its first step is ``make kit-update`` on the
clean clone, before anything has made ``build/``; at commit bc2d43e that step
exits 2 with ``tee: build/kit_update.log: No such file or directory``, and
at 7d722d1 it passes.
