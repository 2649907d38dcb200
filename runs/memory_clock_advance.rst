Memory clock advance
====================

Release 1.0 carried 6,834 hold cells in 64,953 placed cells. By
``scripts/hold_cells.py`` on its final netlist, 3,740 of them sat on chains
that end on SRAM pins, and 2,254 of the 2,375 that drive a memory pin
directly drove write data. ``make hold-report`` (now binned by pin class)
shows why. Before any repair, on the restitched database at FF:

=========== ====== ======================== =================
SRAM bus    Pins   Under the 15 ps margin   Median slack
=========== ====== ======================== =================
wd_in       2,816  2,581                    -13.5 ps
addr_in     144    123                      3.9 ps
ce_in       20     16                       3.4 ps
we_in       20     12                       7.5 ps
=========== ====== ======================== =================

The memory models ask for 50 ps of hold at every corner, and the memories
were clocked with their lane's leaf registers (at FF 177.7 to 196.5 ps
against a register mean of 176.8 ps). A register's clock-to-output and a
short wire give 25 to 40 ps at FF, so nearly every memory input needed delay.
Setup on the same inputs had room: at SS the write data had +384.5 ps, the
write and chip enables +291.0 and +239.4 ps, and the address from a register
+97.7 ps, while the read paths out of the memories were the block's worst
(+96.4 ps to ``token_underrun``). The memories' read data leaves 218 ps after
their clock.

The fix
-------

The memories are now clocked ahead of the registers around them, by a planned
70 ps at SS (about 44 ps at FF). ``flow/clock_tree.tcl`` builds the register
trees with the memories off, gives each memory a buffer of its own as before,
and then tries that buffer on every net above its leaf, through buffers only
so that it stays below the lane's clock gate, and in three sizes. Above the
leaf the buffer stands beside the driver of the net it takes, so that the long
wire to the memory hangs on its own output. The net and size whose arrival at
the memory comes nearest to the leaf registers' mean less 70 ps are kept.
Before the trees exist, ``plan_memory_clocks`` in ``flow/common.tcl`` puts the
same advance on the memories' clock pins as an ideal latency, so that
placement and its setup repair time the memory paths as they will be.

The advance reached at the tree stage (SS, placement parasitics) in the run
that was kept:

===================== ========================== ====================
Memories              Advance on the leaf        Buffer, net
===================== ========================== ====================
descriptor (8)        50 to 72 ps                BUFx8 or BUFx12f on the gated clock
history (8)           35 to 74 ps                BUFx8 to BUFx16f on the gated clock
symbol (4)            33 to 48 ps                BUFx12f on the gated clock
===================== ========================== ====================

The symbol memories stand at the south end of their stacks, up to 100 um
from their lane's clock gate, and even the gate's own net reaches them only
33 to 48 ps early. Going above the gate would clock them without it.

Runs
----

All judged at global route. Hold cells are counted by ``hold_cells.py`` on
that stage's netlist, and pins under the margin by ``make hold-report``.

====================================== ======== ======== ======= ======== ======== ============ ===============
Run                                    Pins <15 SRAM     Hold    On SRAM  Cells    Setup WNS    Tightest area,
                                       before   pins <15 cells   chains            SS           overflow
====================================== ======== ======== ======= ======== ======== ============ ===============
release 1.0                            4,618    2,732    6,834   3,740    64,953   +75.2 ps     120%, 0
advance, buffer at the memory          n/a      n/a      n/a     n/a      n/a      n/a          n/a
advance, buffer beside its feed        2,453    562      3,470   711      61,030   +124.4 ps    122%, 1 track
with placement regions                 2,341    524      4,404   1,758    61,634   +82.5 ps     118%, 0
regions, planned latency before trees  2,283    526      3,440   694      61,073   +97.7 ps     117%, 0
====================================== ======== ======== ======= ======== ======== ============ ===============

The second run was stopped at the clock tree stage. In it each memory's
buffer stayed at its clock pin and was fed from a net higher up. The long
wires from those nets loaded the lane trees' upper levels. Lane 1's registers
came later (a BUFx4 on a loaded net took 61 ps), and hold at SS from the
table builder into lane 1 fell to -44.7 ps (229 endpoints against 32 before
repair). The buffer was moved beside its feed instead.

With the placement regions, 1,358 delay cells appeared again on the
descriptor memories' write data, though only 524 memory pins were under the
margin before repair. They came from the setup repair at detailed placement,
which also pads hold misses, and under ideal clocks every memory input missed
its 50 ps (1,279 cells inserted there). The regions had brought the lane
registers next to their memories, so more paths were short. The planned
latency before the trees removed those cells.

The kept run, through routing: setup +109.4 ps at SS and hold +12.6 ps at FF
in our extraction, 61,073 cells, 8,780.0 um2 of cell area and 528,950 um of
wire, with no router violation. Its sign-off figures are in the job's record.

Not done: the symbol memories keep about 250 delay cells on their write data,
and the table builder's write data still gets its delay cells after the
broadcast's split, which was not tried. The advance is set at SS, so at FF it
is smaller where a memory's clock has a long wire.
