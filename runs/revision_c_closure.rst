Revision C: closure at the 1.6 memory derate
============================================

Revision C (``edec_rev_c``) times the SRAMs' late clock-to-output and setup
check 1.6 times their typical view at every corner. These are the runs that
decided its RTL change and its memory clocks, in the order they were made,
all with the layout tool at 8 threads on the updated kit. The memory paths
come from ``scripts/memory_paths.tcl`` (ideal clocks at placement, the global
routes' estimate at global route, the flow's extraction on the final
database), always at revision C's constraints.

Revision B at the new derate
----------------------------

Release 1.5's ``edec_rev_b`` database, timed at 1.6 on the flow's final
extraction, has a worst setup of -75.5 ps. Every lane's symbol memory fails
into ``token_underrun`` (-63.2 to -75.5 ps), and its other endpoints too:
``token_overflow`` -44.5 to -49.7 ps, ``consumed`` -12.7 to -39.2 ps and
``hybrid_count`` +1.6 to -10.1 ps. The compare leg, from the first descriptor
memory's read data into the symbol memory's address, is at -24.2 to -54.6 ps,
and lane 2's worst such path ends in a 66 ps delay cell at the memory pin.
That database was repaired to the 10% derate only, so these figures show the
size of the problem, not what repair can do at 1.6.

Trial placement
---------------

The fixed RTL with revision B's settings and revision C's constraints
(``build/edec_rev_c_trial``). The first synthesis at the 1.6 derate saw the
memory paths 292 ps short with ideal clocks, since it knows nothing of the
memories' clock advances, and relaxed the whole core clock for them. Its
netlist then put the header decode elsewhere, and the spare placement
stopped on it. Synthesis therefore keeps the 1 GHz grade's constraints
(setting ``synth_sdc``), and its netlist was byte for byte revision B's.

============================ ========= ============ ===================================
Stage                        Worst     Symbol leg   Compare leg
============================ ========= ============ ===================================
placement, ideal clocks      -22.3 ps  -16.5 to     -1.4 to +2.5 ps
                                       -22.3 ps
global route                 -0.9 ps   -0.9 to      +19.9 to +44.1 ps
                                       +28.7 ps
============================ ========= ============ ===================================

The symbol leg's worst endpoint stayed ``token_underrun`` in every lane,
with ``token_overflow`` 12 to 35 ps better and ``consumed`` 30 to 41 ps
better. So repair alone nearly closes the fixed RTL at global route, but only
by 12.1% of fast-threshold cells and with the sum and compare still on the
read data.

Attempt 1: the lane patch
-------------------------

``eco/rev_c/rtl.patch`` takes the sum and compare off the read data: the
underrun check's code-length part and room are registered in SYMBOL from
registers, the registered extra-bit count and overflow flag are compared in
VALUE, and a token's consumed bits are summed in VALUE. The paths that start
at ``consumed`` had +133.6 ps on revision B, so the sum there costs nothing
that matters. Clocks as revision B's (symbol memory 40 ps, descriptors
90 ps).

============================ ========= ============ =========== ===========
Stage                        Worst     Symbol leg   Compare leg Hold TT/FF
============================ ========= ============ =========== ===========
global route                 +6.3 ps   +37.7 to     +6.3 to     n/a
                                       +48.2 ps     +47.4 ps
final, flow extraction       +12.3 ps  +35.3 to     +12.3 ps    +15.9 /
                                       +49.1 ps     (lane 0)    +10.3 ps
============================ ========= ============ =========== ===========

The symbol leg now ends at ``hybrid_count`` and ``token_overflow``, the
hybrid configuration's own registers. Lane 0's compare leg was worst because
the tree gave its first descriptor memory only 70.6 ps of the planned 90
(lane 3's 77.7 ps).

Attempt 2: the memory clocks
----------------------------

With the symbol leg freed, the symbol memory's advance falls from 40 to
25 ps, which gives its address 15 ps and takes 15 ps from its read data, and
the descriptors' rises from 90 to 100 ps within their inputs' 79 ps. The
trees gave:

========== ================= ================== ===========
Lane       First descriptor  Second descriptor  Symbol
========== ================= ================== ===========
0          88.3 ps           96.1 ps            25.0 ps
1          99.0 ps           102.3 ps           27.3 ps
2          100.1 ps          98.9 ps            25.3 ps
3          66.0 ps           111.2 ps           25.1 ps
========== ================= ================== ===========

Lane 3's second descriptor memory got 111.2 ps, more than any tree had
given before (109 ps).

============================ ========= ============ =========== ===========
Stage                        Worst     Symbol leg   Compare leg Hold TT/FF
============================ ========= ============ =========== ===========
global route                 +27.8 ps  +27.8 to     +33.4 to    n/a
                                       +46.8 ps     +37.3 ps
final, flow extraction       +27.5 ps  +27.5 to     +37.5 to    +14.2 /
                                       +53.1 ps     +45.0 ps    +9.2 ps
============================ ========= ============ =========== ===========

It has 58,866 cells against 59,010, 12.8% of them fast-threshold, and
55.7% utilization. The routed hold pass needed no round. The descriptor
memories' inputs keep +105.6 ps or more. The build with the setting
committed in ``flow/edec_rev_c.tcl`` gave a final DEF byte for byte the
same as the trial build's (``cmp``).

No third attempt was needed. Placement, threshold and sizing were left to
the flow's repair, which the setup margin of 20 ps drives.

Sign-off
--------

``signoff run signoff/edec_rev_c.toml --record`` on that build passed every
check at revision C's limits and constraints: setup +35.9 ps at SS, hold
+23.7 / +12.6 / +8.1 ps at SS / TT / FF against the 6 ps goal, 135.51 mW,
IR drop 1.52% on VDD and 1.81% on VSS. The sign-off command accepted the
``-cell_check`` derate, and the constraints that it timed with hold both
memory derates at 1.6 (``timing/func/SS/effective.sdc`` of the run). Its mutant draw caught 27 of 30 and 18 of 20, and one survivor
lay in the moved logic:

::

    edec_lane.sv:501: u_lane2.hybrid_count[1] inverted in '{3'd0, hybrid_count} > code_room'

It changes the verdict only where a group's data end within a bit or two of
the last token's extra bits, which no run had. The cut run's ``exact`` case
(four groups a lane, ending exactly at, one bit short of and one bit past
the last token's extra bits) fails on it with the group ended as an
underrun, ``make rev-c-exact-test``. With that case the recorded run was
repeated with the same figures, and the survivors are the five that
``tb/README.rst`` lists for every level.

Not done
--------

The attempts were judged on the flow's estimates and extraction, and only
attempt 2 went to sign-off. Lane 3's first descriptor memory stays 34 ps
short of its planned advance, because its feed buffer stands on a far
branch of the tree. The figures are estimates for want of an SS view of the
memories.
