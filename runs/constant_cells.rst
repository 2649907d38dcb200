Cells with a constant output
============================

Synthesis keeps the packet unit, the table builder, the lanes, the output
unit and the synchronizer as modules, so that every cell carries its unit's
name in the flat netlist. On the released levels these modules keep the
ports of the RTL, and a constant that reaches a unit border goes no further:
the logic behind it is built as if the value could change. Such a cell has a
constant output. Our timer gives it no slew, while sign-off times it, and the
kit-update ECO had to size up 35 of them on the routed database after one
NOR4xp25 in the packet unit drove 335 ps at SS. The 1 GHz level
``edec_1g`` must have none, and the fix has to come from synthesis without
changing the released levels' netlists.

The check
---------

``scripts/constant_cells.py NETLIST`` reads a flat gate-level netlist and the
slow corner's Liberty files (``slow_libs`` of ``flow/settings.tcl``, so a
level's ``LEVEL_SETTINGS`` picks its own kit). It starts from the tie cells
and from ``1'b0`` and ``1'b1`` literals, and carries the constants through
every combinational cell by its Liberty function. An output counts as
constant when it takes one value for every value of the cell's other input
nets, which also covers one net on two pins of a gate. Flops, clock gates and
memories end the propagation. Tie cells are the sources and are not counted.
Each cell found is listed with its instance, cell, unit, value and how many
of its inputs are constant. A cell at the top, such as a repair buffer, takes
the unit of its constant driver. The check exits 1 when it finds a cell, and
also when it cannot read a line of the netlist, finds a cell in no Liberty
file, an open input or a function it cannot read. Tap, fill and decoupling
cells have no pins there and are only counted.

``scripts/test_constant_cells.sh NETLIST WORK_DIR`` writes a small netlist of
the kit's cells and faulty copies of it, and one copy of the given netlist
with an extra NAND2 on its own tie cell. On ``build/edec/synth.v`` and on the
new ``edec_1g`` netlist every case behaved as required:

================== ============================================ =========
Case               Input                                        Result
================== ============================================ =========
small              clean netlist                                exit 0
tied_gate          a NOR2 held low and an inverter behind it    exit 1, 2
literal            an AND2 with ``1'b0`` on one pin             exit 1, 1
same_net           an XOR2 with one net on both pins            exit 1, 1
bad_line           a statement that is no netlist (``n1 <= a``) exit 1
unknown_cell       a cell that no Liberty file holds            exit 1
open_input         an input pin left open                       exit 1
bad_function       a Liberty function ``(A ** B)``              exit 1
missing_netlist    no such file                                 exit 1
extra_gate         the real netlist and one tied NAND2          one more
================== ============================================ =========

The extra gate took ``build/edec/synth.v`` from 519 to 520 cells and the new
``edec_1g`` netlist from 0 to 1. The whole test takes about 90 s, most of it
in reading the Liberty files.

Cause
-----

Every constant-output cell of the released synthesis (``build/edec/synth.v``)
traces back to a constant that crosses a unit border. We followed each cell's
constant inputs back to their tie cells:

====== ================================== ==================================================
Cells  Where                              Constant
====== ================================== ==================================================
225    AND2 in lanes 1 to 3, 75 each      scratch inputs that the top ties to 0 (enable,
                                          write, select, address and write data)
60     AND2 in each lane, 15 each         upper 15 bits of the table's descriptor write
                                          data, zero in both arms of ``desc_data``
65     packet unit status selection       reserved fields of the lanes' and the table's
       (NAND2, AOI22, AOI322, NOR4 ...)   status words (``{22'd0, LANE, 5'd0, code}``)
116    buffers behind tie cells, 29 each  the same status fields at the lanes' outputs
       lane
37     buffers behind tie cells, table    status fields and descriptor bits at its outputs
16     buffers behind a tie cell, top     ``scan_out``, tied low in the RTL
====== ================================== ==================================================

The total is 519, of which 188 have every input constant. Layout removes the
synthesis buffers and gives each tied pin its own tie cell, so the signed-off
``build/edec/final.v`` holds 366: the 350 gates above and 16 repair buffers
(``wire33155`` to ``wire33170``) on the packet unit's constant nets. Of these,
35 have every input constant, and they are exactly the 35 cells that the ECO
log lists as ``(constant output)``. The ECO picked cells to which our timer
gives no slew, and so it missed the gates whose output one tied input
decides while their other inputs still switch.

Some registers also hold a constant from reset on, such as the upper 48 bits
of the table's symbol write data. The released synthesis keeps every
register of the RTL for the sign-off register check, and the timer sees a
flop output as a signal, so these are left as they are and are not counted.

Fix
---

``flow/settings.tcl`` has a new setting, ``synth_border_constants``, which is
0 for the released levels and which ``flow/edec_1g.tcl`` sets to 1. Under it
the synthesis script in ``tools/`` still keeps the same modules, but lets
them lose ports, so that constants are folded into the logic on either side
of a border. The 16 ``scan_out`` bits then take a tie cell each instead of
buffers behind one. Lanes 1 to 3 lose their scratch read data output, which
the top leaves open, and the read select flop behind it would go with it, so
the script holds that flop to keep the register list as the released
synthesis makes it.

Results
-------

The ``edec_1g`` synthesis ran on the patched RTL (the release 1.2 patch
applied to ``rtl/``) with ``LEVEL_SETTINGS=flow/edec_1g.tcl`` at four
threads, before and after the change, in 19 s each:

====================================== ============= =============
edec_1g synthesis                      before        after
====================================== ============= =============
constant-output cells                  512           0
of these with every input constant     182           0
cells                                  52,800        52,011
registers (kept, removed)              12,704, 24    12,704, 24
tie cells                              13            18
area (um2)                             27,449.7      27,379.5
worst slack, ideal clocks (ps)         -518.6        -446.4
total negative slack (ps)              -431,585.7    -392,451.2
clock miss by the layout estimate (ps) 159           161
====================================== ============= =============

The register records list the same sources with the same fates, pins and
polarities. Only the names of some clock gates differ. The synchronizer list
is the same 72 flops. The equivalence checker proved the new netlist equal
to the patched RTL (exit 0, 20 memories compared at their pins).

The released synthesis, run without ``LEVEL_SETTINGS`` on the RTL of
``design.json``, gave a ``synth.v`` byte-identical to ``build/edec/synth.v``,
with the same register record, cell report and synchronizer list. The
patched RTL at the released settings gave the same bytes as
``build/edec_eco2/synth.v``. A second ``edec_1g`` run gave the same netlist
again.

The check on the released levels' netlists:

=============================== ======== =====================
Netlist                         Cells    Every input constant
=============================== ======== =====================
``build/edec/synth.v``          519      188
``build/edec/final.v``          366      35
``build/edec_eco/final.v``      366      35
``build/edec_eco2/synth.v``     511      183
``build/edec_eco2/final.v``     386      47
``build/edec_1g/synth.v``       512      182
``build/edec_1g/final.v``       366      36
``edec_1g`` synthesis, after    0        0
=============================== ======== =====================

The ECO of the kit update sized its 35 cells up but left them in place, so
``build/edec_eco/final.v`` still holds them. The ``edec_1g`` layout in the
build folder was made from the synthesis before the change (its ``synth.v``
has the same bytes as our run before the change), so it holds them too.

Open
----

* The layout of ``edec_1g`` was not run from the new synthesis, so its routed
  netlist is unchecked. Repair may still buffer a tie cell's net, which the
  check would report.
* The units' ports in ``edec_1g`` differ from the RTL where constants were
  folded (lanes 1 to 3 have no scratch ports). Nothing in the flow names
  those ports, but a check that compares units by their ports would see it.
* Our equivalence script, given ``LEVEL_SETTINGS=flow/edec_1g.tcl``, hands
  the checker the kit update's Liberty files by a path relative to the
  repository, which the checker cannot open from its working folder (exit
  4). The proof above used the installed kit's Liberty files, whose cell
  functions are the same.
* The check looks at one cell at a time. Logic that is constant only through
  two cells that meet again, or behind a constant register, is not found.
