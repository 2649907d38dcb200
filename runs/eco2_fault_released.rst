Fabric reset with end markers held, on the released RTL
=======================================================

This record is of the first version of the fault case. In it, lane 0's new
group reached its FIFO only after the credits came back, so the case could
not show the fault. The strengthened case of ``runs/eco2_bench.rst`` does,
and fails on the released RTL.

The release 1.2 bench has one run of its own, ``+test=cut +seed=1``, whose
cases are picked by ``+case=NAME``. Its first case, ``fault``, checks a
fabric reset that finds end markers held back because the token receiver
returns no credits, followed by a table packet and new groups on the same
lanes before the credits come back. We ran it on the released RTL (``rtl/``
with no patch) and the bench of the release 1.2 sources. It passes, so the
released RTL shows no fault in this scenario.

The case
--------

Every receiver holds its credits, so each stream stops after 8 tokens. The
four lanes then hold their old groups in different states, and the fabric
reset comes 24 core cycles after the last stream has sent its 8th token:

==== =========== =================================================== ======================== ===============================================
Lane Old group   At the fabric reset                                 Required                 Released RTL
==== =========== =================================================== ======================== ===============================================
0    104 values  8 values sent, lane stalled, status words wait too  aborted, code 7          error marker after 16 values, status 00000007
1    104 values  8 values sent, lane stalled                         aborted, code 7          error marker after 15 values, status 00000107
2    8 values    all values sent, only the end marker held           normal, or aborted       normal end marker, no status word
3    16 values   8 values sent, all 16 decoded                       normal, or aborted       normal end marker, no status word
==== =========== =================================================== ======================== ===============================================

After the reset the DMA sends a table packet, a new group on each lane (60
values, and 600 on lane 1), a second table packet and one more group on each
lane. The expected tokens come from the model (``eco/gen_cut_cases.py``
writes them into ``eco/tb/edec_tb_cut_cases.sv``). The case fails when:

* a value differs from the model's, or comes after a group's last one,
* an old group of lane 0 or 1 ends normally, a new group or a group behind
  the second table ends with an error marker, or an error marker's count is
  not the number of values sent,
* the code-7 status words are not exactly one for each old group that ended
  with an error marker,
* a group behind the second table sends a value before every new group has
  sent its end marker (the second table was taken too early),
* ``bs_room`` of a lane is high in the cycle after a group packet of 4 words
  to it, or not ``1111`` once every lane is idle,
* an end marker had already left before the fabric reset, or a wait runs
  past its limit.

The lane 1 group of 600 values is still decoding when the second table
reaches the head of the input, so a count of open groups left short by the
reset would let the table build under it and start the groups behind it
early. A count left high would stall the input until the wait limit.

Result
------

``make eco2-fault-released`` (Verilator) ends as below. The simulator's run
(``make eco2-fault-released-sim``) gives every event at the same cycle.

.. code-block:: text

      373.852 ns  core cycle    336  before the fabric reset: each stream has sent 8 values of its old group (104, 104, 8 and 16 values) and no end marker, and got no credit back
      374.127 ns  core cycle    336  fabric reset asserted
      392.252 ns  core cycle    353  input takes table packet, 3 words
      397.252 ns  core cycle    357  input takes lane 0 packet, 4 words, first of 60 values, last
      623.827 ns  core cycle    561  the first credits come back
      625.493 ns  core cycle    563  stream 2 old group of 8 values: end marker 00000008 (normal, 8 values)
      634.381 ns  core cycle    571  status word 00000107
      636.603 ns  core cycle    573  stream 3 old group of 16 values: end marker 00000010 (normal, 16 values)
      639.936 ns  core cycle    576  stream 0 old group of 104 values: end marker 80000010 (error, 16 values)
      641.047 ns  core cycle    577  status word 00000007
      643.269 ns  core cycle    579  stream 1 old group of 104 values: end marker 8000000f (error, 15 values)
     3154.752 ns  core cycle   2839  input takes table packet, 3 words
     3598.529 ns  core cycle   3239  stream 1 new group of 600 values: end marker 00000258 (normal, 600 values)
   fault case evidence:
     fabric reset at cycle 336 with every end marker held; credits came back at cycles 564 569 560 562
       table packet, 3 words, offered at cycle 341, taken at cycle 353
       lane 0 packet, 4 words, first of 60 values, last, offered at cycle 356, taken at cycle 357
       lane 2 packet, 4 words, first of 60 values, last, offered at cycle 362, still waiting
     status words: 2, input words taken: 119
   BENCH PASS

So the table packet and lane 0's new group were taken at the input before
any credit came back, and the input then held lane 2's new group until the
old end markers had left. The new groups sent their first values 248 to 263
cycles after the last old end marker, once the table had built. The groups
behind the second table started at cycles 3556 to 3606, after the lane 1
group's end marker at 3239.

What ran
--------

====================================== ============= ==============================================
Command                                Simulator     Result
====================================== ============= ==============================================
``make eco2-fault-released``           Verilator     pass, 4,403 core cycles, 0.1 s
``make eco2-fault-released-sim``       the simulator pass, every event at the same time and cycle
``make eco2-fault-sweep``              Verilator     72 of 72 runs pass
``make eco2-fault-test``               the simulator the clean copy passes, 7 broken copies fail
sign-off ``design,bench`` (12 runs)    Verilator     pass, 2.6 s for the 12 runs
====================================== ============= ==============================================

Verilator is the sign-off bench's simulator, and the simulator is the team's
(``tools/README.rst``). The sign-off run judged the level's bench,
``eco/design.json``.

The sweep moves the fabric reset from 0 to 200 core cycles after the last
8th token, with pulses of 1 and 4 fabric cycles, at core clock periods of
0.9, 1.111 and 1.3 ns. In every run the markers were still held at the reset.

The target's own verdict was seen to fail too: ``make eco2-fault-released
ECO2_CUT_ARGS='+test=cut +case=fault +seed=1 +reset_wait=400'`` ends with
``FAIL`` and exit status 2. The broken copies each fail with their own message: an expected value of
lane 1's new group changed, lane 2's old group required to end aborted, the
reset delayed past the credit hold (``+reset_wait=400``), lane 2's last
group sent ahead of the second table, the room check applied to packets of 1
word, code 6 expected for the aborted groups, and a wait limit of 100
cycles.

The level has no sign-off configuration in the repository yet, so the
sign-off command read a configuration in the build folder that includes the
``edec_eco`` limits and names the memory models. That run covered only the
design and bench checks. A trial on a copy of the case with all four old
groups stalled mid-group (four code-7 words queued on the held stream 0) also
passed. It is not part of the case. Gate-level simulation, coverage and
mutants of the level were not run, and the case has run only on the released
RTL, since ``eco/`` holds no RTL patch yet.

Open points in the specification
---------------------------------

The Resets section aborts "every open group, including groups whose data
still wait in a lane FIFO", while the release 1.2 subsection calls a group
open from its first packet to its last. Every old group here had its last
packet taken, so only the first sentence makes them candidates for an abort.
The case reads "open" there as "not yet ended".

The Decoding section ends a group "when it has sent value_count values", and
the barrier rule waits until each group "has sent its end marker". It is not
said whether a value or marker counts as sent when it leaves the port or when
the lane hands it on. Lanes 2 and 3 sit on that line, so either ending is
accepted there, with a code-7 status word exactly when the marker has bit 31
set. For the same reason the case does not judge when the first table was
taken against the old end markers, and judges the second table only by the
groups behind it, whose streams had their credits by then.
