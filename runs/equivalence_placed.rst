Equivalence of the placed netlist
=================================

Our own equivalence check used to prove only the synthesized netlist against
the RTL. The restitch fault on the layout of 5e346ce (``restitch_tail.rst``)
moved a functional inverter's input to another flop, and the sign-off command
was the first to see it. By detailed placement the netlist has already been
through the scan swap, the first stitch and the setup repair of placement,
so we now prove that netlist against the RTL as well, in CI, with a
bad-input case that carries the same kind of fault.

How it runs
-----------

``make equivalence-placed`` writes the netlist of ``build/edec/place.odb``
with ``scripts/placed_netlist.tcl`` into ``build/edec/place.v``, leaving out
the taps. The script only reads the database, and nothing in ``flow/``
changed, so the layout is the same as before. The equivalence checker then
proves the netlist against the RTL with ``scan_en`` held at 0. The RTL ties
``scan_out`` low while the layout drives it from the chains, so that port is
taken off the reference and off a copy of the netlist. The wall budget is
600 s, and only a proof passes. ``tools/README.rst`` describes the job.

``make equivalence-placed-test`` writes ``build/edec/place_fault.v`` from the
same database with the restitch fault put back in. The input of the inverter
``u_packet._07521_``, which reads the QN of ``u_packet.u_fabric.write_data[20]``
(net ``u_packet._00130_``), is moved to the QN of ``write_data[37]`` (net
``u_packet._00147_``), the same pin and nets as in the sign-off failure. The
test passes only when the checker refutes that copy, with a difference in its
report. An equivalent verdict, no answer within the budget or a refused input
fails it.

Results
-------

The main run is CI (``.ci/run``) on a fresh clone of commit a24c439, which
builds synthesis through detailed placement and then runs
``make equivalence equivalence-placed equivalence-placed-test`` at four
threads. The placed design has 55,426 cells (2,443 buffers, 1.6% SLVT).
The other rows come from runs in the work tree on a placed database of the
same source, which was identical to the clone's (the same MD5), as was the
netlist written from it.

=================================== ================= =================================== ==========
Run                                 Netlist           Result                              Time
=================================== ================= =================================== ==========
synthesized netlist (CI)            ``synth.v``       equivalent, exit 0                  21.6 s
placed netlist (CI)                 ``place.v``       equivalent, exit 0                  23.5 s
bad-input case (CI)                 ``place_fault.v`` not equivalent, exit 1, test passed 158.0 s
bad-input case (work tree)          ``place_fault.v`` not equivalent, exit 1, test passed 2 min 11 s
test given the good netlist         ``place.v``       equivalent, so the test failed      21.4 s
test given a cut-off netlist        ``place_fault.v`` refused, exit 3, so the test failed   1.1 s
placed netlist without the          ``place.v``       no answer, exit 2                   749 s
synthesis hints, 900 s budget
=================================== ================= =================================== ==========

The CI rows give the checker's own wall time from its report, the others the
time of the whole command. The two rows that show the test failing ran the
test's command (``EQUIVALENCE_PLACED_TEST`` of ``tools/tools.mk``) by hand,
on the good netlist and on the damaged copy cut after 150,000 lines.

The placed proof compared the 169 outputs (the 185 of the synthesized
netlist's proof less the 16 ``scan_out`` bits) and the 3,020 pins of the 20
memories, with nothing left open. The bad-input case ended as follows in CI:

.. code-block:: text

   Moved u_packet._07521_/A (INVx1_ASAP7_75t_L) from u_packet._00130_ to u_packet._00147_
   Found difference for PO: u_lane0.u_desc0.u_mem.clk (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)
   ok: the checker refutes place_fault.v (exit 1): the designs differ at
     u_lane0.u_desc0.u_mem.clk in frame 81; suspect cell u_packet._07210_ (NOR2xp33_ASAP7_75t_L)
   PLACED EQUIVALENCE TEST PASSED

Note that the counterexample does not name the moved inverter. It ends at lane
0's descriptor memory clock pin in frame 81, and the suspects that the checker
lists are in the fabric's ready logic. The test therefore holds to the
verdict and the count of differences, not to the place of the difference.

CI time
-------

Both CI runs were on fresh clones on the same machine, before on commit
bdaa838 and after on commit a24c439, with the settings of ``scripts/ci.sh``.
Both passed, and ``place.odb`` and ``place.def`` came out with the same MD5
in both, so the layout did not change.

============================== ============ ============
Part of ``.ci/run``            Before       After
============================== ============ ============
synthesized netlist            21.5 s       21.6 s
placed netlist and its test    none         3 min 4 s
whole run                      10 min 24 s  13 min 22 s
============================== ============ ============

The synthesized netlist's row is the checker's wall time. The new part is
the time in the CI log from that check's verdict to the end of the bad-input
test, netlists and references included.

The bad-input case is most of the new time. Its report says that the search
guided by the synthesis hints used up its share on the damaged copy before
the counterexample was found.

Not covered
-----------

The netlists after the clock trees, the restitch by clock leaf, repair,
routing and the fill are still proved only by the sign-off command, and so is
the ECO's netlist. The restitch now stops by itself when it changes a
functional connection, but a fault in those later stages would again first
show at sign-off. The check holds ``scan_en`` at 0 and leaves ``scan_out``
out, so the chains themselves are covered by the scan shift simulation, not
here. The memories are compared at their pins alone. Because the job turns
the control rule off for the two clocks, glitches on clocks and resets and
the crossings are not checked, as for the synthesized netlist. The bad-input
case is one fault of one kind.
