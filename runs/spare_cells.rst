Spare cell groups in the 1 GHz grade's base
===========================================

Level ``edec_spare`` is ``edec_1g`` built again with groups of spare cells,
placed after the timed global placement (``flow/spare_cells.tcl``, setting
``spare_cells``). A group holds INVx2, INVx4, BUFx2, BUFx4, NAND2xp5,
NOR2xp33, AND2x4, OR2x4, AOI22xp5, OAI22xp5, XOR2xp5, XNOR2xp5 and an SDFHx1
scan flop, with a TIEHI and a TIELO of its own. The count comes from a
20 um reach (every logic cell within 20 um, Manhattan, of a whole group) over
the zones of the frozen floorplan, and the plan's release 1.4 section derives
it zone by zone.

Tries
-----

Each try is one build of the level through routing, judged by the reach
check on the routed layout and the flow's own final timing at SS.

============================================ ====== ============= ===============================
Try                                          Groups Setup, SS     Reach on the routed layout
============================================ ====== ============= ===============================
south band only where logic stood, first     72     +48.0 ps      missed
south band only where logic stood, second    77     +32.4 ps      missed
south band covered whole (kept)              82     +47.9 ps      worst 18.90 um
============================================ ====== ============= ===============================

Covered only where logic stood at global placement, the south band left a
repair buffer under the memories at (144.2, 4.2), 29.5 um from the nearest
group, because repair puts buffers anywhere in the band. The band therefore
got a whole row of ten groups. The plan's estimate was 57 to 77 groups, and
the kept base has 82 (1,066 logic cells and 164 ties). The setup figures of
the three builds differ by up to 16 ps, which is within the 10 to 20 ps that
repair moves between builds, so they are not taken as the spares' cost.

The kept base
-------------

From ``make edec-spare-checks`` on the build of commit 1bc9908 (the same
final DEF as the try above):

============================== ==========================================
Figure                         Value
============================== ==========================================
groups                         82: 7 in each lane channel, 4 above each
                               descriptor stack, 25 in the north band, 2
                               under the keep-out, 10 in the south band
                               and 1 on the header decode
logic cells, worst reach       59,247 cells, worst 18.90 um, mean 9.93 um
reach, 0 to 5 / 5 to 10 /      11.3% / 40.6% / 36.7% / 11.4%
10 to 15 / 15 to 20 um
header group                   1.81 um from the header decode
spare flops                    78 beside a scan flop of their own clock
                               leaf, 4 the only scan flop of their leaf
constant-output cells          0, with the 984 spare logic cells apart
utilization                    55.9% (``edec_1g`` 55.6%)
hold cells                     2,761 (``edec_1g`` 3,186), 2,215 on scan links
============================== ==========================================

Sign-off (``build/signoff/edec_spare``, recorded run): SIGNOFF PASS, setup
+57.1 ps at SS, hold +2.6 ps at TT and +3.8 ps at FF, 135.96 mW, IR drop
1.82%.

What it costs and what is open
------------------------------

Setup at SS is +57.1 ps in sign-off against +74.3 ps on ``edec_1g``. The
loop legs lose 5 to 44 ps against ``edec_1g``'s, the worst being lane 2's
context, compare and peek legs, because the groups take free sites inside
the lane channels. Every leg still meets its budget.

Hold is +2.6 ps in sign-off (at TT), against +9.6 ps on ``edec_1g``. The
flow's worst hold at FF is +1.3 ps on a chain head, ``scan_in[13]`` into
``u_table.desc_word[125]``, not on a spare. The next endpoints have 12.2 ps.
The flow's hold margin was left as ``edec_1g`` has it, and a rebuild with
more margin was not tried.

``make edec-spare-hold-path`` reads that path at FF on the repair database
(placement estimate) and on the final one (extraction), on the build of
commit 0f75e52, whose final DEF is the release run's. The port net runs 71 um
from the west edge pin to the one hold buffer, on M4 and M5 along the die
edge. The estimate prices it at the signal wire's 0.19 fF/um, and extraction
finds less than half of that beside the edge, where little wire couples to
it:

======================= ============ ============
Path at FF              Repair       Final
======================= ============ ============
port net load           14.07 fF     6.16 fF
port transition         35.9 ps      18.7 ps
hold buffer (HB3xp67)   51.8 ps      33.5 ps
data path               62.9 ps      39.0 ps
required after launch   28.7 ps      37.7 ps
slack                   +34.2 ps     +1.3 ps
======================= ============ ============

So repair stopped at one buffer on a path that the routed wire makes 24 ps
faster, and the clock moved 9 ps against it too. ``edec_1g`` had the same
estimate on its head of this chain, but the repair on global routes added a
second buffer there. A hold pass on the routed database's extraction would
catch such a path. Adding cells to the base would change release 1.4, so it
was not done.

The top row of the north band holds groups where little logic sits, and the
header group is an extra group rather than one of the band's rows. The
spare check proves dont_touch only on a database, so CI's run on the placed
DEF leaves that item out.
