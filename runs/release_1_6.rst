Release 1.6
===========

Release 1.6 is commit 12760b3. It adds ``edec_rev_c``, revision C of the
1 GHz base, which is timed with the SRAMs' clock-to-output and setup check
1.6 times their typical view at every corner (the plan, section "Memory
derate of revision C") and closed there by a lane change and new memory
clocks (``runs/revision_c_closure.rst``).

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of
12760b3 in a folder beside the working copy, with an empty build folder. It
took 128 minutes, exited 0, and gave SIGNOFF PASS for each of the
eight levels:

============== ========= ======== ======== ========= =========== ======
Level          Verdict   Setup    Hold     Power     IR (worst)  Cells
============== ========= ======== ======== ========= =========== ======
``edec``       pass      +109.5   +8.5     126.84 mW 1.84%       60,611
``edec_eco``   pass      +103.4   +9.7     126.95 mW 1.85%       60,611
``edec_eco2``  pass      +18.1    +9.8     126.99 mW 1.85%       61,142
``edec_1g``    pass      +74.3    +9.6     134.42 mW 1.81%       59,803
``edec_spare`` pass      +57.1    +2.6     135.96 mW 1.82%       60,852
``edec_metal`` pass      +57.1    +2.6     135.96 mW 1.82%       60,852
``edec_rev_b`` pass      +41.3    +7.9     136.34 mW 1.81%       59,232
``edec_rev_c`` pass      +35.9    +8.1     135.51 mW 1.81%       58,866
============== ========= ======== ======== ========= =========== ======

Setup and hold are in ps, sign-off's worst over both modes and all
corners; ``edec_rev_c``'s setup is timed with the memories at 1.6.

The seven released levels gave exactly release 1.5's figures, and their
synthesized netlists and final DEFs are byte-identical (``cmp``) to builds
made earlier in this work from release 1.5's flow (``edec``, ``edec_eco``,
``edec_eco2`` and ``edec_1g`` from a clone of d1073db, the last commit
before this release's changes, and ``edec_spare``, ``edec_metal`` and
``edec_rev_b`` in the working copy from d1073db, whose settings file gained
the ``synth_sdc`` line, which they do not use, while they were built).
``edec_rev_c``'s synthesized netlist and final DEF are byte-identical to the
build that its recorded sign-off run judged. Every own check of the target
passed afterwards, among them ``make edec-rev-c-checks``: the floorplan with
the halo and its failing case, the clock report at three corners,
equivalence of the synthesized and placed netlists (with the placed fault
refuted), ABC's pin-by-pin proof of the final netlist, the views in a
two-copy top at three corners, scan shift through the 16 chains, the reset
simulation and the error mask cases on the final netlist, the constant
cells, the spare groups and their failing case, the router's check of the
whole layout (0 violations), the loop legs, the bench's overflow and exact
cases on faulty copies of the moved check, the underrun assertion firing on
two faulty copies, the twelve runs with the same figures on revision C's
and the fixed RTL, the memory paths by leg and the picture. The clock and
memory tables of the four handed databases came out as committed.

Before and after
----------------

Both databases on their sign-off run's SS extraction. The 10% and 1.6 rows
time each database at both derates with ``scripts/memory_paths.tcl`` (our
timer, which reads revision C's worst path 0.7 ps above sign-off's). Legs
are the worst over the four lanes.

======================================== ================= =================
Figure                                   ``edec_rev_b``    ``edec_rev_c``
======================================== ================= =================
setup at SS, memories at 10%             +41.3 ps          +80.9 ps
setup at SS, memories at 1.6             -67.9 ps          +35.9 ps
symbol read data at 1.6                  -67.9 ps          +36.6 ps
                                         (``token_under    (``token_over
                                         run``)            flow``)
descriptor read data into the symbol     -44.8 ps          +43.8 ps
address at 1.6
descriptor inputs at 1.6                 +68.7 ps          +118.5 ps
history read data at 1.6                 +180.3 ps         +205.9 ps
history inputs at 1.6                    +159.0 ps         +206.6 ps
symbol memory advance (planned)          39.5-42.6 ps (40) 25.0-27.3 ps (25)
descriptor advance (planned)             89.8-109.8 ps     66.0-111.2 ps
                                         (90)              (100)
history advance (planned)                61.0-77.2 ps (70) 52.9-80.1 ps (70)
hold at SS / TT / FF                     +25.2 / +16.2 /   +23.7 / +12.6 /
                                         +7.9 ps           +8.1 ps
power, workload at TT                    136.34 mW         135.51 mW
static IR drop, VDD / VSS                1.55% / 1.81%     1.52% / 1.81%
placed cells                             59,232            58,866
fast threshold share                     11.7%             12.8%
utilization                              55.8%             55.7%
======================================== ================= =================

The symbol leg gained 104.5 ps at 1.6: about 100 ps of logic came off it
(the loop legs' report gives 99.9 to 103.7 ps less logic than ``edec_spare``
in each lane), and its endpoints are now the hybrid configuration's own
registers. The symbol memory's lower advance gave 15 ps of that to the
compare leg, and the descriptors' higher advance the rest where the trees
allowed it.

Function
--------

The locked benches pass on revision C's RTL (sign-off's bench and gate
simulation on its synthesized and final netlists). Revision C's bench patch
adds two cases to the cut run: ``overflow`` (DR-30), which fails with code 4
on the check formed in COMPARE, and ``exact``, which catches the one
mutant of the moved logic that sign-off's first draw on revision C left
(``runs/revision_c_closure.rst``). The twelve runs give the same figures on
revision C's RTL and on the fixed RTL: workload 18,391 cycles at 0.965
tokens a cycle, token loop run 1,206 cycles. The assertions
``underrun_rule`` and ``underrun_held`` compare the moved check with release
1.4's rule in every VALUE cycle of every run, and no run fires them. They
and the benches stand in for a proof of revision C's lane against the fixed
RTL: the combinational proof can't relate a check that moved by a cycle.

Not done
--------

* The equivalence tool's run on ``edec_rev_c``'s final netlist
  (``make edec-rev-c-equivalence``) is not a step of the checks, as for
  ``edec_rev_b``. It gave no answer, inconclusive as on ``edec_rev_b``
  (``tools/README.rst`` has its diagnosis), so ABC's proof stands in.
* ``underrun_held`` was not shown firing on a faulty copy.
* The routed hold pass needed no round on the released build.
* Lane 3's first descriptor memory got 66.0 ps of its planned 100 ps.
* The netlist mask cases of ``edec_rev_b`` (release 1.5) take their cell
  models from the baseline's build folder; revision C's take its own.
* The cut bench of release 1.2 ends a run with ``+case=`` of an unknown name
  as a pass; revision C's tests name their cases and look for their own
  failure lines.
