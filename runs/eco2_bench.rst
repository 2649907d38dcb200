Release 1.2 bench: the cut run
==============================

From release 1.2 a configuration or table packet that reaches the head of the
input while groups are open cuts them (the interface specification, Barrier
with an open group). The release 1.2 bench tests this in one run of its own,
``+test=cut +seed=1``, the twelfth run of the level's design file next to the
11 base runs, which are unchanged. The run plays its cases one after the
other, each from a core reset, and ``+case=NAME`` picks one of them.

Each case is a list of packet parts that the bench sends at set points, for
example after a stream has stalled on withheld credits. The expected tokens
come from the patched model at level ``edec_eco2``: ``eco/gen_cut_cases.py``
builds the packets with the model's encoder, decodes them with the model, and
writes both into ``eco/tb/edec_tb_cut_cases.sv``. The generator also asserts
what the specification asks of each case, for instance that lane 2's cut
group of the case ``middle`` ends with a marker of bit 31 and 71 values and
one status word ``00000208``, so a model that drifted from the specification
stops the generator rather than the bench. A reset splits a case into
segments, which the model decodes one by one (after a fabric reset with the
configuration ahead, since it survives that reset).

The bench drives the ports only. Its DMA sends each group packet once
``bs_room`` of its lane, sampled after the previous header, is high.

Checks in every case
--------------------

================================= =====================================================================================
Check                             Fails when
================================= =====================================================================================
tokens                            a value differs from the model's, or a group sends one after its last; an end marker
                                  is not the model's (a reset may end a group with bit 31 and the count sent instead)
status words                      after the tail, the status words are not the model's multiset (cases with a reset
                                  give their own), or a named word such as ``00000308`` has the wrong count
room after a packet               ``bs_room`` of a lane is high in the cycle after a group packet that reserves 4
                                  entries or more
room when idle                    ``bs_room`` is not ``1111`` once every group has ended
waits                             a group does not end, the input takes no word, or ``bs_room`` stays low, within its
                                  limit; the message names the first barrier that found groups open at the input
set-up                            the state that a case builds (a stall on credits, a group still decoding) was not
                                  reached, so the case would test nothing
================================= =====================================================================================

The cases
---------

=========== ============================================================================ ===================================================
Case        Packets                                                                      Own checks
=========== ============================================================================ ===================================================
middle      lane 2 sends 6 of its words, lane 3 5 words with a copy of distance 100      lane 2 ends with 71 values and ``00000208``; lane 3
            after 30 values; a configuration packet follows                              keeps code 2 (``00000302``) and gets no code 8
count       lane 1 opens a group of 20 values and ends it; then lane 0 sends 6 words     no status word; lane 1's new group decodes
            for a group of 70 values, a configuration packet, and a new lane 1 group
lanes       lanes 1 and 3 open groups; one table packet; a new group on each             one ``00000108`` and one ``00000308``
earlier     lane 3 sends a whole group of 90 values and a whole lane 0 group, then       lane 3's whole group ends normally, after the
            opens a second lane 3 group; a configuration packet follows                  barrier reached the input; only ``00000308``
rest        lane 1 opens a group; configuration; the group's next 2 packets; a new       two ``00000106``, one ``00000108``, new group
            group on lane 1                                                              decodes from its first value
mask        mask 80; lane 0 cut by a configuration that clears bit 7, lane 1 by one      ``00000108`` only for lane 1, no code 8 for lanes 0
            that sets it, lane 2 by a table packet; then a refused lane 2 packet         and 2, markers keep bit 31, ``00000206`` reports
room        five groups of 2 to 8 words on lane 1, each cut by a configuration, sent     ``bs_room`` back high after the cuts; on the idle
            back to back as ``bs_room`` allows; then a group of 2 + 1 words              lane, high after 3 entries and low after 4
fabric      credits held; lane 0 has 8 words open (6 still in its FIFO, then the cut     lane 0 ends aborted with ``00000007`` and no code
            entry), lane 1 one word of 9-bit values; configuration; fabric reset;        8; lane 1's cut ends before the reset; the room
            table and new groups; a group of 2 + 1 words on lane 0                       probe on lane 0
core        credits held; lane 2 open with its cut entry in the FIFO, lane 3's short     lane 3's ``00000308`` before the reset, no code 8
            group cut; core reset; a packet of the old lane 2 group, new groups          for lane 2, ``00000206`` after it
disable     lane 3 cut by a configuration that disables it; its next packet and a new    two ``00000306``; lane 1 is cut by a table packet
            group are refused; lane 3 enabled again, lane 1 cut by a table packet        and decodes with the old table
full        credits held; lane 1 takes a whole group of 5 words, then 4 words of an      lane 0's end marker comes after lane 1's first
            open group, which fills its FIFO (8 entries); lane 0 opens a short group;    credit, since the cut waits for room in every cut
            configuration                                                                lane's FIFO
fault       see below                                                                    as in the fault case's record, and a configuration
                                                                                         packet behind lane 0's new group
=========== ============================================================================ ===================================================

In ``full`` the FIFO is filled by construction: with one-bit values, lane 1
takes the group start and 2 words into its window before it stalls, and
``5 + 1 + 5 - 3 = 8``. A trial with a probe inside the design (not part of
the bench, which keeps to the ports) showed the barrier at the head at cycle
179 with lane 1's FIFO at 8 entries, and the cut pushed at cycle 642, once
lane 1 had taken an entry.

The fault case
--------------

The fault case (a fabric reset while withheld credits hold the end markers,
then a table and new groups) checked the open-group count only on lane 1. We
put a configuration packet right behind lane 0's new group. The groups behind
it must start after that group's end marker, and the group must decode its 60
values.

In the case as released, lane 0's new group was taken at the input before the
credits came back but reached its FIFO only after them, because the table
packet ahead of it waited for lanes 0 and 1 to drain their FIFOs, and they
drain only once their held markers have left. So the old groups of lanes 0
and 1 now have 2 words, which the lanes hold in their windows, and the new
table is two simple codes that build in about 150 cycles. Every FIFO is then
empty at the reset, the table builds during the hold, and lane 0's new group
is pushed at cycle 514, while the lane still waits to push its old end marker
(cycle 570).

Finding: a group taken after a fabric reset is aborted
------------------------------------------------------

The strengthened fault case fails on the patched RTL and on the released RTL,
in Verilator and in the simulator, at the same cycle. The packet sequence
after the reset is: table packet (2 words), lane 0 group of 60 values (2
words, first and last), configuration packet, new groups on lanes 2, 3 and 1.
The specification asks that the group decodes its 60 values, since it was
taken after a table built. It ends with no values and a third code-7 word:

.. code-block:: text

      372.877 ns  core cycle    335  fabric reset asserted
      377.877 ns  core cycle    340  fabric reset released
      392.252 ns  core cycle    353  input takes table packet, 2 words
      396.002 ns  core cycle    356  input takes lane 0 packet, 2 words, first of 60 values, last
      399.752 ns  core cycle    359  input takes configuration, lanes 1111, mask 00
      402.252 ns  core cycle    362  input takes lane 2 packet, 2 words, first of 60 values, last
      406.002 ns  core cycle    365  input takes lane 3 packet, 2 words, first of 60 values, last
      576.002 ns  core cycle    518  input takes lane 1 packet, 4 words, first of 600 values
      623.827 ns  core cycle    561  the first credits come back
      638.825 ns  core cycle    575  stream 0 old group of 54 values: end marker 80000010 (error, 16 values)
      639.936 ns  core cycle    576  status word 00000007
      641.047 ns  core cycle    577  status word 00000107
      642.158 ns  core cycle    578  stream 1 old group of 50 values: end marker 80000010 (error, 16 values)
      643.269 ns  core cycle    579  stream 0 new group of 60 values: end marker 80000000 (error, 0 values)
   BENCH FAIL cut: case fault: stream 0 new group of 60 values ended with end marker 80000000 (error, 0 values), expected end marker 0000003c (normal, 60 values)

These cycles are from ``+case=fault`` alone; in the whole run the same events
fall at cycle 22,808. A trial run with the bench's checks turned into prints
showed the rest: a status word ``00000007`` at cycle 582, then the groups of
lanes 1 to 3 and the groups behind the second table decode as expected.

The probe trial shows the cause. At the reset lane 0 was decoding with its
output queue full, so it stayed in its end-marker state until the credits came
back. Its new group's start reached the FIFO at cycle 514. When the old marker
was pushed, the lane went on to flush after the reset, took the new group's
start for one that had waited in the FIFO at the reset, and aborted it. In
the same cycle the old group's end took the new group off the count of open
groups (1 to 0), which the abort hides here. The patch does not touch the
lane's flush or the parser's count, and the released RTL (levels ``edec`` and
``edec_eco``) fails the case in the same way.

``make eco2-fault-sweep`` moves the reset against the hold (released RTL, 72
runs). It fails for a reset 24 and 50 cycles after the last 8th token and
passes for the others, at all three clock periods and both pulse widths. In
the probe trials at 0 and 13 cycles, lane 0 had queued its old marker and
gone idle before the start arrived. From 100 cycles on, lane 0's new group
sent its first value 19 to 119 cycles after the last old end marker, so the
table most likely built after the credits came back (no probe was run
there).

============================= ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Reset after last 8th token    0      1      2      3      5      8      13     24     50     100    150    200
============================= ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
runs (of 6 each)              pass   pass   pass   pass   pass   pass   pass   fail   fail   pass   pass   pass
============================= ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

We kept the check. Since the fault case fails first, it runs last in the cut
run, after the 11 cut cases.

The finding is review row R3-1, and the second revision of the RTL patch fixes
it in the parser: groups still to end survive a fabric reset in its count, so
a barrier after the reset waits for their end markers, and no new group meets
a late marker or the lane's flush. On that revision ``make eco2-cut`` passes
all 12 cases, the fault case included, at core cycle 26,786 in 0.35 s. The
released levels keep the fault (a listed miss of release 1.1).

Results
-------

=========================================================== ============= ==============================================================
Command                                                     Simulator     Result
=========================================================== ============= ==============================================================
``make eco2-cut`` (patched RTL)                             Verilator     the 11 cut cases pass (cycle 22,208); the fault case fails
                                                                          at cycle 22,808 as above; 0.37 s
``make eco2-cut-sim`` (patched RTL)                         the simulator the same events at the same cycles
``make eco2-cut-released`` (released RTL, each cut case)    Verilator     11 of 11 fail behind the first barrier that found groups open
``make eco2-fault-released``, ``eco2-fault-released-sim``   both          fail at cycle 579 as above
``make eco2-fault-sweep`` (released RTL)                    Verilator     60 of 72 pass, see the table
``make eco2-cut-test`` (patched RTL)                        the simulator the 11 cut cases pass, 15 broken copies fail as required, 12 s
``make eco2-fault-test`` (released RTL)                     the simulator the clean copy passes, 8 broken copies fail as required
sign-off ``lock,design,bench``                              Verilator     lock and design pass; bench: the 11 base runs pass, the cut
                                                                          run fails on the finding; 2.02 s for the 12 runs
=========================================================== ============= ==============================================================

Each cut case fails on the released RTL for the reason the release changes.
The barrier waits for ever on the open group, so a group stays open, the input
stops, or ``bs_room`` stays low, for example:

.. code-block:: text

   middle: BENCH FAIL cut: case middle: the barrier cuts lane 2's group: stream 2 cut group of 71 values has not ended 3000 cycles on,
           with 63 values sent; the first barrier to find groups open, the configuration, lanes 1111, mask 00, reached the input at
           cycle 466 with the groups of lanes 2 and 3 open
   room:   BENCH FAIL cut: case room: bs_room 1101 stayed low for 3001 fabric cycles before the lane 1 packet, 1 words; the first
           barrier to find a group open, the configuration, lanes 1111, mask 00, reached the input at cycle 39 with lane 1's group open

The bench's own tests break one thing at a time. ``eco2-cut-test`` covers
each kind of check above: a cut marker one value short in the model's
tokens, a code-8 word required twice, the multiset without a word, a group
not waited for, the room check moved to 3 entries, the room probe inverted,
``0111`` required when idle, each set-up missed (``earlier``, ``fabric``,
``core``, ``full``), a wait for tokens that never come, and the monitor not
moved on at the core reset. It also breaks the patched RTL twice: a cut that
does not wait for a full FIFO is caught by lane 0 ending before lane 1's
first credit, and a cut entry's pop counted as freed room leaves ``bs_room``
at ``1101`` after the cuts. ``eco2-fault-test`` runs its copies with the
released timing of the fault case (``--late-start``), which both RTL levels
pass, and adds one with the configuration packet ahead of lane 0's group,
which the new check catches.

Time per run
------------

From the logs of the last sign-off run (Verilator, wall time of each run):

=================== ======= =================== ======= =================== =======
Run                 Time    Run                 Time    Run                 Time
=================== ======= =================== ======= =================== =======
workload            0.288 s modes               0.349 s refused             0.063 s
loop                0.025 s stalls              0.134 s noroom              0.044 s
codes               0.311 s core_reset          0.074 s cut                 0.331 s
lz77                0.137 s fabric_reset        0.073 s
errors              0.218 s
=================== ======= =================== ======= =================== =======

The sign-off command gives 2.02 s of simulation for the 12 runs (an earlier
run of the same bench gave 1.63 s).

The cut run stops at the fault case's failure. With the fault case passing,
as with the released timing, it takes 26,634 core cycles and 0.37 s
(``make eco2-cut`` on the cut cases before the fault case changed).

Not covered
-----------

* Gate-level simulation, coverage and mutants of the level were not run.
* On the first revision of the patch and on the released RTL, the fault
  case's later checks (the configuration behind lane 0's group, the table
  behind lane 1's group of 600 values) are not reached, because the run stops
  at lane 0's group. The second revision reaches and passes them.
* The specification promises that a DMA that follows ``bs_room`` never waits
  on a full FIFO. A cut entry takes an entry that no packet reserved, so the
  bench does not hold the block to that promise after a cut.
* No case has a cut group that stops on a value overflow (code 4), only one
  with a distance error (code 2), and none has a cut whose last value ends
  exactly at the end of the data.
* The full FIFO of ``full`` and the push of lane 0's group during the hold in
  the fault case were seen only in trials with a probe inside the design.
* The sweep was run on the released RTL only, and every case with one seed.
