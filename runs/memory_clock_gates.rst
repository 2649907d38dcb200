Memory clocks from gate copies (edec_1g)
========================================

In the released levels each memory's clock comes from a buffer hung on a net
of its lane's gated tree. The buffers load that tree, so the lane's registers
run late, and the gate's own net reaches the far memories only a little early.
On edec_1g's trial (``edec_1g_trial.rst``) lane 0's symbol memory came 7.6 ps
before its lane's registers at SS, and the lanes' registers arrived 18 to 40 ps
after the other units'. edec_1g instead clocks each memory from a copy of its
lane's clock gate (``u_laneN.u_gate.u_icg``), placed on the memory's pin edge
and wired to the gate's ``ENA`` and ``SE`` nets (``flow/memory_clock_gates.tcl``,
setting ``memory_clock_gates``). The copy takes its clock from a buffer beside
a net of the tree above the lane's gate: the gate's own clock net or a net
above it through buffers, up to the root buffer's output. The stage keeps the
net and buffer size whose arrival at the memory comes nearest to the lane
registers' mean less the planned advance.

Tries
-----

Each try is a full build from synthesis, read at SS in our extraction after
routing (worst lane of each leg). Runs of the same flow moved by 10 to 20 ps
through repair, so single differences under that are not read as causes.

.. list-table::
   :header-rows: 1

   * - Try
     - Advance planned (sym / desc / hist)
     - Reached at the clock stage
     - Setup WNS
     - Symbol / peek / compare legs
   * - released buffers (trial)
     - 70 / 70 / 70
     - 7 to 86 ps
     - +62.2 ps
     - +62.2 / +74.7 / +74.9
   * - copies, ICGx2, one buffer
     - 30 / 70 / 70
     - 30 to 73 ps (lane 0's symbol 57.5)
     - +49.3 ps
     - +49.3 / +71.8 / +61.0
   * - copies sized for slew
     - 40 / 90 / 90
     - 40 to 109 ps, lane 3 44 to 61
     - +43.4 ps
     - +43.4 / +52.4 / +59.9
   * - with the scan enable tree and constant folding
     - 40 / 90 / 70
     - lane 3 23 to 46 ps, the others 41 to 98
     - +70.4 ps
     - +70.4 / +79.2 / +82.0
   * - with a repeater for far feeds
     - 40 / 90 / 70
     - lane 3 36 to 86 ps, the others 41 to 94
     - +70.4 ps
     - +70.4 / +79.1 / +70.5

The first try showed the symbol leg as each lane's worst with the peek path 8
to 13 ps better and lane 3's compare leg next, while the context leg kept
112 ps or more, so the plan moved to 40 ps for the symbol memories and 90 ps
for the descriptors. The history memories went back to 70 ps in the fourth try,
since more advance only moved hold onto their read side.

The copy of the lane's gate (ICGx2) drove a memory's clock pin at 120 ps of
slew at SS. The stage now takes the smallest ICG that meets the tree's 60 ps
there, which was ICGx5 for every memory, and holds each feed within 80 ps at
SS (about 55 ps at typical). In the second try the upper nets' long wires to
lane 3 failed that bound, so lane 3 stayed on its leaf net with 23 to 61 ps.
A repeater halfway between the feed buffer and the copy, tried whenever it
comes nearer the target, gave lane 3 36 to 86 ps. Only lane 3's first
descriptor memory (43 ps) and second history memory (45 ps) stay far below
their plan, because even two stages from the root's nets exceed 80 ps there.

The last try is the level's build (``build/edec_1g``). Its clock report
(``make edec-1g-clock-report``, part of ``make edec-1g-checks``) gives at SS:

* the four lanes' registers at a mean of 253 to 266 ps, each lane with 14 to
  17 ps of skew, and 20.7 ps of skew at the core port registers, against
  52.6 ps on ``edec_eco2`` whose lanes run at 268 to 285 ps;
* symbol memories 30 to 41 ps ahead of their lane's registers, descriptor
  memories 73 to 84 ps, history memories 57 to 72 ps, except lane 3's first
  descriptor memory (36 ps) and second history memory (42 ps);
* at FF, at least 17.0 ps of hold at every memory pin (lane 3's symbol
  memory).

Hold cells fell from 3,948 (the fourth try) to 3,186, of which 402 drive
SRAM pins against 787 on ``edec_eco2`` (``make edec-1g-hold-report``).

What was not done
-----------------

The copies' feed buffers sit on nets of the tree after the tree is built, and
each adds a pin to a net that the builder balanced. The lane registers' mean
arrival rose by up to 9 ps as the feeds went on in the second try. Building
the tree with the copies' clock pins as sinks was not tried.
