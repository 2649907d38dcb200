Release 1.4 bench: the error mask cases
=======================================

The status queue judges a word against ``error_mask`` when it polls the
word's source, once every six cycles, and not when the packet that raised the
word is taken. On release 1.2's RTL a configuration packet right behind a bad
or refused packet is taken before that poll in five of six alignments, so the
word meets the new mask (DR-15 in the design review). The word of a table
build that a fabric reset ends can be overtaken in the same way while stream
0 is held and the queue is full. The fix holds a configuration at the head
while the packet unit's own word or the table builder's is still to be taken
(``eco/metal/rtl.patch``). The interface now says that each word is judged by
the mask in force when its packet was taken, which is what the model does.

The bench tests this in four more cases of the cut run, so the level keeps its
twelve runs. They run after ``full`` and before ``fault``. Their packets and
tokens come from the model of the release 1.4 sources
(``eco/metal/gen_mask_cases.py`` writes ``eco/metal/tb/edec_tb_mask_cases.sv``),
and their tasks are in ``eco/metal/tb/edec_tb_mask.sv``. The locked bench is
changed in its copy under ``build/metal/src/tb`` by ``eco/metal/tb.patch``.

The cases
---------

======== ================================================================ ===================================================
Case     Packets                                                          Own checks
======== ================================================================ ===================================================
poll     48 tries, each a group of 12 values on lane 1, a configuration   each try's word as the model gives it (bad packet
         that waits for its end marker, then a bad packet (type 9) or a   ``00090005``, refused ``00000206``, or none), and
         refused lane 2 packet directly followed by a configuration that  every kind of try at all six phases of the poll
         changes the mask; four kinds (code 5 or 6, shown then hidden,
         or hidden then shown)
queue    stream 0 held; 16 status words fill it and the status queue;     ``00000206`` once after the first hold, no
         a refused packet while code 6 is shown and a configuration       ``00090005`` after the second, and each
         that hides it; again with a bad packet while code 5 is hidden    configuration reached the input while stream 0
         and a configuration that shows it                                was still held
builder  stream 0 held and the queue full; a table packet stops after 2   one word of code 1, reason 3, although the
         of its words; fabric reset; a configuration that sets mask bit   configuration that hides it reached the input
         0, a table and a group on lane 0                                 133 cycles before stream 0 got a credit back
ended    first packets without ``last``: lane 0 holds all 30 values,      no code 7 and no second end marker for lanes 0 to
         lane 1 stops on a distance error, lane 2 on a value overflow,    2, ``00000307`` for lane 3, new groups decode
         lane 3 needs more data; fabric reset; a table and a group a lane
======== ================================================================ ===================================================

The poll is not visible at the ports, so the poll case measures its phase.
The configuration ahead of each try waits for lane 1's end marker, so the
packet under test is taken a fixed number of cycles after that marker, and
the marker's cycle modulo 6 gives the phase. We count the phase as the cycles
that the word waits for its poll, from the try whose word left soonest after
its marker. Each try whose word is due checks that count against its word's
own delay (5 to 10 cycles after the marker on the fixed RTL). The gap before
each try is aimed at a phase that its kind has not hit yet. All 48 tries are
listed in the log with their gap, marker cycle, phase and word.

Results
-------

``make metal-mask-cases``, ``metal-mask-released`` and ``metal-mask-packet``
(Verilator at 1.0 ns), and the same targets with ``-sim`` (the simulator):

========= ========== ============================================================ ===============================
Case      Fixed RTL  Release 1.2's RTL                                            Packet unit's term alone
========= ========== ============================================================ ===============================
poll      pass       fails: 35 of 48 tries misjudged, bad packets at phases 1 to  pass
                     5, refused packets at phases 2 to 5
queue     pass       fails: no ``00000206`` in the first hold, one ``00090005``    pass
                     in the second
builder   pass       fails: no word of code 1, reason 3                           fails: no word of code 1,
                                                                                  reason 3
ended     pass       pass                                                         pass
========= ========== ============================================================ ===============================

A refused packet is one cycle further from its configuration than a bad one,
because its payload word is dropped in between, so it is misjudged at four
phases and not five. Release 1.2 already keeps the end of a group that ended
before its last packet, so the ended case passes there too. It fails on a
lane that aborts such a group (``make metal-mask-test``).

``signoff run signoff/edec_metal.toml --only lock,design,bench`` passes the
design (14 items) and bench (16 items) groups, with
``bench_tokens_per_cycle`` 0.965, as on release 1.3. The cut run takes 0.50 s
of the design's 10 s, and the twelve runs take 2.4 s together. The whole cut
run also passes at 0.9, 1.111 and 1.3 ns in the simulator, with every kind of
try at all six phases. ``make metal-mask-test`` passes: the four cases pass on
the clean bench, and 22 broken copies of the bench, its expected values or the
RTL fail, each with its own message.

What stays unchecked
--------------------

* The ports do not show how full the status queue is. The queue and builder
  cases fill it with 16 words (8 that the held receiver takes, 4 in stream
  0's FIFO, 4 in the queue), and check only that stream 0 holds 8 words with
  no credit back. Both cases fail on release 1.2's RTL, which shows that the
  queue was full there.
* The poll case's phases are counted from the soonest word, not from the
  queue's own count.
* The fault case still accepts either end for the old groups of lanes 2 and
  3. By the interface's rule for groups that have ended, lane 2's group, which
  had sent all its values when the reset came, must end normally. The case is
  in a locked file and is not changed here.
