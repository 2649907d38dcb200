Port mends of revision C
========================

Five faults of the function were seen at the ports with legal input, four of
them in the RTL that every level shares. Revision C takes a patch for the four
(``eco/rev_c/rtl_ports.patch``, with ``eco/rev_c/model.patch`` for the
model) and is laid out again from it. The fifth, DR-15 on ``edec_eco2``, was
already mended in revision C. The design review lists them as DR-35 to DR-39.

Causes and mends
----------------

A fabric reset lost as a group ends (DR-35). The lane left DROP for IDLE or
FLUSH by the old ``flushing``, and IDLE tested only ``abort``. An abort pulse
in the cycle the lane left DROP set ``flushing`` while the lane went to IDLE,
where the next START opened a normal group and cleared it again. The lane now
takes ``abort || flushing`` in both states.

A core reset that misframes the input (DR-36). ``bs_ready`` and ``bs_room``
were gated by the output of the fabric side's core reset synchronizer, which
``core_rst_n`` sets at once, so they fell between the DMA's view 560 ps
before an edge and the edge. The gate now takes a ``fab_clk`` register behind
that synchronizer.

A credit beyond 8 (DR-37). The stream added a registered credit a cycle late,
and clamped the count at 8 only when no token started. It now takes a credit
only while the receiver holds a token, by its own count of credits, the
credit in flight and the token on the port.

A simple code's check order (DR-38). Repeats were judged as each symbol was
read. A flag now holds a repeat until the last symbol, after that symbol's
alphabet check.

Directed benches
----------------

Two benches of their own drive the ports with a DMA and receivers written for
the faults (``tb/README.rst``). Each case fails without the mends and passes
with them, at ``core_clk`` 1.0 and 1.111 ns (``make rev-c-resets
rev-c-resets-before rev-c-streams rev-c-streams-before eco2-mask-before``)::

    case fabric_end fails: ... stream 3 group B ended normally with 000000a4 after all its
      164 values, but it had not ended at the fabric reset, so it must end aborted with
      status word 00000307
    case core_fall fails: ... bs_ready was 1 560 ps before the fab_clk edge ... and 0 at it,
      so the DMA counts word 21 and the block does not take it
    case credit0 fails: the trials with the credit 0 1 2 cycles ahead of the first token
      fail; ... stream 0 sent token 9 in cycle 3086 while the receiver held 8
    case simple_late fails: status words 00000006, 00010401, 00040401, expected 00000006,
      00040401 x2: missing 00040401, not expected 00010401
    case mask fails: status words 00090005, 000a0005 x12, expected 00090005 x12: missing
      00090005 x11, not expected 000a0005 x12                      (edec_eco2's RTL)

The fabric reset case fails in 12 of its 162 trials at 1.0 ns and 16 at
1.111 ns, the trials whose abort lands in the one cycle in which lane 3
leaves A's end. Only the outcome in which the next groups decode whole was
seen. The hang and the wrong tables that the same race can give did not come
up in the sweep, although the case checks for both. The payload that reads as
a configuration header misframed the input as the plain payload did, but was
never seen taken as a header.

The sign-off bench passes all 16 runs on the mended RTL. Its figures match
release 1.4's RTL except the core reset run's last pass, one cycle later,
because the input is now blocked one ``fab_clk`` edge after a core reset
instead of at once (``make rev-c-runs``).

The locked bench's ``core_reset`` run offers its first header at the release
of a one-cycle core pulse. The interface specification no longer allows that,
and at a clock phase where a ``fab_clk`` edge falls between the release and
the block's register the header would be dropped and the run would fail. It
passes at the bench's phases.

New layout
----------

``make edec-rev-c`` built revision C again from the mended RTL with the
released flow and settings, and both levels were signed off with
``--record``:

=============================== ================= =================
Figure                          release 1.7       mended RTL
=============================== ================= =================
setup at SS, 1 GHz              +35.9 ps          +30.2 ps
setup at SS, 900 MHz            +146.9 ps         +141.2 ps
hold at SS / TT / FF            +23.7 / +12.6 /   +23.9 / +15.1 /
                                +8.1 ps           +8.9 ps
power for the workload, 1 GHz   135.51 mW         135.44 mW
power for the workload, 900 MHz 128.31 mW         128.24 mW
IR drop VDD / VSS, 1 GHz        1.52% / 1.81%     2.62% / 2.40%
IR drop VDD / VSS, 900 MHz      1.42% / 1.72%     2.38% / 2.18%
synthesized cells               51,433            51,707
placed cells                    58,866            59,308
cell area                       8,779.2 um2       8,801.8 um2
mutants caught, 1 GHz           not in the record 28 of 30, 18 of 20
mutants caught, 900 MHz         27 of 30, 18 of   29 of 30, 18 of 20
                                20
=============================== ================= =================

The flow's own extraction gave +18.4 ps of setup at SS and +10.3 ps of hold
at FF on the final database. The end of ``edec_rev_c``'s report::

    PASS  gatesim      24 of 24 items passed, 462 s
    PASS  ir           2 of 2 items passed, 508 s
    figures: bench_cycles=18391 bench_tokens_per_cycle=0.965 synth_cells=51707
      power_mw=135.44 period_ns=1 setup_slack_ns=0.030189 hold_slack_ns=0.008903
    SIGNOFF PASS edec_rev_c: 29 passed; not applicable: antenna, rebuilt, levels,
      faults, record

The IR drop rose by about 0.8 points. Its worst point is now one spot,
at (145.4, 113.1) um, where the feed buffers of 11 memories' clocks stand
beside the driver of ``clknet_1_0__f_core_clk``, the tree net that the
memory clock stage picked for them on this build, at the left end of a row
beside a macro::

    drop/VDD: 2.6209 % (at most 3), 18.3 mV at clkbuf_u_lane3_u_desc1 (145.422, 113.13)
    drop/VSS: 2.3983 % (at most 3), 16.8 mV at clkbuf_u_lane3_u_desc1 (145.422, 113.4)

It stays under the specification's 3%, and nothing was changed for it.
Spreading those buffers would take a change of the memory clock stage, which
every level shares.

Table build time
----------------

The interface specification's bound on a table build,
``129 W + 17 S + 134 C + 114`` core cycles, comes from the builder's state
machine (the plan, section "Table writes and builder scratch"). A one-off
run in the simulator checked it on revision C's RTL, with a monitor bound
into the block that the project does not keep. It timed the 53 builds that
succeed in the test cases and the cut run's cases at 1.0 and 1.111 ns, with
six tables of its own at the extremes, and every build's cycles matched the
count state by state:

============================== ===== ===== == ========= ========= ==========
Table                          W     S     C  measured  finer     129 W + 17 S
                                                        bound     + 134 C + 114
============================== ===== ===== == ========= ========= ==========
medium (stalls, noroom)        11    195   4  1,499     1,719     5,384
workload                       13    155   5  1,531     2,506     5,096
codes (from the port)          100   1,024 64 2,142     27,554    38,998
14 code lengths, 1,024 symbols 3     1,024 1  15,535    16,651    18,043
============================== ===== ===== == ========= ========= ==========

The finer bound is ``W + (K + 2) S + 2 Z + 4 R + (4 K + 74) C + 114`` with
K the code lengths in use, Z the zero literals and R the repeats. A failed
build stops at its fault and mostly ends sooner, but a code-length code with
one nonzero length reads its symbols with zero bits: a two-word table with
an alphabet of 8,193 took 16,435 cycles before failing with reason 1, which
the specification now states. Builds with a full status queue were not run.
