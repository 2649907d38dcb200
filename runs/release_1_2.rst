Release 1.2
===========

Release 1.1 (commit 3a0fe8e) is the signed-off product, and the chip takes
the kit update's database of it (level ``edec_eco``). Release 1.2 is the
block's first functional change after hand-off, made on that database as a
patch and an ECO stage with a sign-off of their own (level ``edec_eco2``).
The frozen RTL, testbench and scripts of the released levels stay as they
are, so ``make`` still rebuilds release 1.1 exactly.

Why
---

The interface specification (Bitstream packets) makes it the DMA's duty
never to put a configuration or table packet between the first and last
packets of a group, because that barrier waits for ever. A DMA fault or a
frame cut short by software then hangs the block until a reset, and software
can't tell why. The block must not hang on a malformed stream: from release
1.2 a barrier that finds groups open cuts them (the interface specification,
Barrier with an open group; the design review, DR-10 and DR-11).

What changed
------------

* Behaviour (``doc/interface.rst``, marked as that of ``edec_eco2``; the old
  rule is kept for ``edec`` and ``edec_eco``): a configuration or table
  packet at the head of the input that finds a group open on a lane cuts it,
  on every such lane at once, and then waits as before for every opened
  group's end marker. A cut group decodes the bits it has; when the next
  token needs more, it stops with status code 8 (group cut, lane in bits 9:8,
  masked by ``error_mask`` bit 7) and an end marker with bit 31 set and the
  count of values sent. A cut group that has already sent ``value_count``
  values ends normally. Later packets of the cut group without ``first`` are
  refused (code 6).
* RTL patch (``eco/rtl.patch``, applied by ``make eco2-sources`` to a copy
  under ``build/eco2/src``): the parser pushes a ``TAG_CUT`` entry into each
  cut lane's FIFO one cycle after it sees the barrier, from a register; the
  lane takes it as its last entry and stops with the free three-bit end code
  1, which the status word maps to 8 (DR-11); the room count's freed value
  holds over one step so that a cut entry's pop is counted like any other
  (DR-10). Cut recognition stays off the refill multiplexers' select and the
  token loop. ``doc/plan.rst`` (Release 1.2 functional ECO) describes the
  patch and the stage.
* The suspected fault (R3-1): a fabric reset while withheld credits hold a
  lane's end marker, then a table packet and a new group on that lane before
  the credits return. The bench's ``fault`` case fails on the released RTL
  (``runs/eco2_bench.rst``), so it is a listed miss of release 1.1, which
  the released levels keep. The patch fixes it in the parser's count of
  groups to end, which now survives a fabric reset.
* Model: ``eco/model.patch`` gives the reference model the same change
  (``make eco2-model-test``, 14 cases).
* Bench: the base testbench and its 11 runs are unchanged and pass on the
  patched RTL; one run of its own, ``+test=cut +seed=1``, plays 12 cases
  (``runs/eco2_bench.rst``). The cases come from the patched model
  (``eco/gen_cut_cases.py``), and ``make eco2-cut-test`` shows the run
  failing on a bad case.
* ECO stage (``flow/eco2.tcl``, ``scripts/eco_patch.py``): the patch is the
  set of cells that turns the kit update's routed netlist into the patched
  RTL's synthesis, proved with ABC's ``cec``; the stage places the new cells
  in gaps of their unit's region, makes the new registers scan flops on
  their neighbour's clock leaf and chain, repairs with every start cell
  held, and reroutes the changed nets (``runs/eco2_attempts.rst``).
* CI proves the netlist after detailed placement equal to the RTL
  (``make equivalence-placed``, with a bad-input test;
  ``runs/equivalence_placed.rst``), runs the patched bench with the base runs
  and the early check of the patched RTL's synthesized netlist.

Before and after
----------------

``edec_eco`` is release 1.1's kit-update database, figures from the clean
release run of release 1.1 (``runs/release_1_1.rst``). ``edec_eco2`` figures
come from the clean release run below, on commit 38d368d, except where a
row names our own script on the same build.

============================================== ================ ================
Figure                                         ``edec_eco``     ``edec_eco2``
============================================== ================ ================
setup, worst of both modes, SS                 +103.4 ps        +18.1 ps
setup, our extraction at SS (ECO stage)        not taken        +0.1 ps
hold, worst, FF                                +9.7 ps          +9.8 ps
power, workload at TT                          126.95 mW        126.99 mW
static IR drop at TT, VDD / VSS                1.71% / 1.85%    1.71% / 1.85%
placed cells (without fill and taps)           60,611           61,142
synthesized cells                              51,885           52,194
cell area                                      8,699.9 um2      8,744.9 um2
routed wire                                    525,156 um       535,893 um
changed standard-cell instances (vs edec_eco)  n/a              531 added
nets rerouted (the stage's count / sign-off's) n/a              1,047 / 1,098
slew, worst pin at SS (limit 320 ps)           310.4 ps         310.4 ps
workload, tokens a cycle                       0.965            0.965
mutants caught (all / control)                 27 of 30, 18/20  27 of 30, 18/20
============================================== ================ ================

The worst slew at SS on both is the same scan input of lane 0's context map,
which the ECO leaves alone. The worst setup path of ``edec_eco2`` in sign-off
is the one our extraction names: lane 0's ``state[2]`` to ``u_packet.u_room.pending[4]``. Both drops sit
at lane 0's memory clock buffers, as on release 1.1. The five mutation
survivors are the ones ``tb/README.rst`` documents, none in patched code.

Changed instances by kind, from ``make check-eco2`` (its list,
``build/edec_eco2/eco_check_changes.txt``), against ``edec_eco``'s final DEF:

=============================================================== ======
Kind                                                            Cells
=============================================================== ======
added: logic cells of the patch kept as placed                  433
added: copies of patch cells made by repair (cloned or split)   19
added: scan flops (8 in the lanes, 1 parser, 4 room count)      13
added: slew buffers from repair                                 66
removed                                                         0
resized                                                         0
moved                                                           0
all changed (of 60,611 start cells; the allowance is 1%)        531 (0.88%)
=============================================================== ======

The patch file holds 449 logic cells and 13 registers; repair removed 16 of
the patch's logic cells again while it cloned or split others, so 433 stand
as the patch placed them. No start cell was removed, resized or moved, and
no new cell lies outside its unit's region. Every slew buffer sits on a net
that also reaches a patch cell or another new cell. The stage rerouted
1,047 nets.

Each lane's token loop legs at SS (``make eco2-loops``, our extraction at the
updated RC, worst slack of each leg in ps, before / after), on ``edec_eco``'s
database and on ``edec_eco2``'s:

==== ================= ================= ================= =================
Lane context           compare           symbol            value
==== ================= ================= ================= =================
0    +176.6 / +176.6   +170.2 / +170.2   +115.6 / +115.6   +119.7 / +120.1
1    +194.0 / +194.2   +116.9 / +116.9   +100.9 / +100.9   +121.3 / +121.7
2    +177.6 / +177.5   +153.9 / +153.9   +100.1 / +99.9    +132.6 / +132.5
3    +196.6 / +196.8   +141.2 / +141.2   +95.4 / +95.4     +140.3 / +140.3
==== ================= ================= ================= =================

The context leg ends at the descriptor memories' address pins, the compare
leg runs from a descriptor read to the symbol memory's address, the symbol
leg from a symbol read to the lane's registers, and the value leg from the
hybrid registers to the lane's registers (``runs/eco_loops.rst``).

The legs are the same within 0.4 ps: the patch keeps the cut off the token
loop. The worst path of the design in our extraction moved from lane 3's
symbol leg (+95.4 ps) to a path from lane 0's state register through the
packet unit's pop logic into the room count's ``pending`` register (+0.1 ps),
one of whose old inverters now also drives a patch cell at lane 0's column
head; repair held it as a start cell and worked only on nets that reach a
new cell. Scan links at FF: worst +13.0 ps on both databases.

The picture marks the ECO's changed cells (``make picture-eco2``): the
patch lies in the packet unit's part of the north band and at each lane's
column head, with the slew buffers beside it.

.. image:: edec_eco2_layout.png
   :width: 480

The clean release run
---------------------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 38d368d,
beside the working copy so that the lock was compared, with an empty build
folder, took 87.4 minutes. It rebuilt the three levels and gave:

.. code-block:: text

   SIGNOFF PASS edec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS edec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS edec_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``edec`` and ``edec_eco`` gave release 1.1's figures exactly (setup
0.109453 and 0.103363 ns, hold 0.008522 and 0.009749 ns, 126.84 and
126.95 mW). Every own check then passed: the floorplan check on the placed
and final layout with its bad-input test, the equivalence of the synthesized
and placed netlists with the placed check's bad-input test, the clock report
at three corners, the reset simulation of the RTL, the ECO checks of both
ECO levels with their bad-input tests (``edec_eco2``: 531 of 60,611 added,
0.88%, and a case just over 1% fails), the decoupling report, both ECO loop
analyses, the views check on the three levels, the pin tables equal to the
committed ones, the scan shift through all 16 chains of the three final
netlists, and for release 1.2 the patched model's test, the cut run on the
patched RTL (12 of 12 in 26,786 core cycles) and on the released RTL (all
11 cut cases fail behind a barrier that found groups open, as they must),
the cut cases' bad-input test, the ABC proof of the ECO netlist
against the patched synthesis and its bad-input test, the reset simulation
of the ECO netlist (``+stitched``), the loop analysis and the picture. The
ECO's LEF abstract and hand-off SDC are the same files as ``edec_eco``'s
(``diff`` on this run's build). The make command ended with exit 0.

Two runs came before it. The first, on commit f7e022b, gave the same three
SIGNOFF PASS verdicts (``edec_eco2`` then at +16.8 ps, with one slew buffer
outside the patch's cones) and stopped at the ECO netlist's scan shift: the
target wrote its log into a folder that only the cell models' rule made, and
in a clean build those models had been made for another folder. Its
remaining steps passed by hand on its build, and commit 238ee9e makes the
folder. The second, on commit e881f03, was stopped during its flow when
repair was held to the patch's cones (commit 38d368d, run 10 of
``eco2_attempts.rst``).

Not done or not met
-------------------

* The ECO's setup margin is +18.1 ps at SS in sign-off. Its worst path
  runs from lane 0's state register through the packet unit's pop logic
  into the room count's ``pending`` register: one of the pop's old
  inverters now also drives a patch cell at lane 0's column head, and
  repair held it as a start cell. Our extraction reads the path at +0.1 ps.
  Widening the margin would mean resizing or buffering start cells, which
  this stage does not do.
* The equivalence tool gave no answer on the ECO netlist within its budget,
  twice (``tools/README.rst``); ABC's ``cec`` stands in
  (``make equivalence-eco2``), and sign-off's equiv check passes.
* The patch copies cells from the patched synthesis and never rewires an
  existing net into a cheaper form; the one-gate forms are off by default,
  because their proofs took a round each.
* The plan says that a lane loads no bits from a cut entry, while the patch
  fills it like a word and takes its 64 bits off the count a cycle later
  (R3-2 in the design review).
* The reset simulation of the stitched ECO netlist leaves ``scan_out`` out
  of its check, since a chain's last register may hold data without reset;
  without ``+stitched`` it fails on ``scan_out`` alone.
* The fault of release 1.1 (R3-1) stays in the released levels as a listed
  miss.
* Release 1.1's open items stay open on every level: the clock tree built
  before the memory buffers (sign-off's clock skew 59.7 ps on
  ``edec_eco2``), the IR hot spot at lane 0's memory clock buffers, the
  symbol memories' short advance, the ``scan_en`` tree from repair, and the
  35 cells with constant outputs that synthesis leaves behind kept unit
  borders.
