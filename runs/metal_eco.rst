The error mask fix as a metal-only ECO
======================================

Level ``edec_metal`` wires the error mask fix (DR-15) from two spares of
``edec_spare``'s routed database, with no cell added, removed, resized or
moved. The fix is one more term of ``take_config`` (``eco/metal/rtl.patch``):
a configuration waits while the packet unit's or the table builder's status
word is still held. The figures below come from ``make edec-metal`` and
``make edec-metal-checks`` on commit 2c173fd, and from the level's recorded
sign-off run (``build/signoff/edec_metal``), unless a line says otherwise.

Netlist change
--------------

On the base the header decode is ``u_packet._09400_``, a NAND5 whose output
(``u_packet._06005_``, the inverted ``take_config``) drives the enable of the
configuration registers' clock gate and the head pop. ``flow/metal_eco.tcl``
finds it from the clock gate of ``u_packet.u_parse.error_mask``, then takes
the nearest free spares of the kinds it needs, both in the group that stands
on the decode:

===================== ======================== =======================================
Spare                 Cell                     Function
===================== ======================== =======================================
``spare_g81_nand2``   NAND2xp5, 1.0 um from    held: the packet unit's and the
                      the decode               builder's valid registers, from their
                                               inverted outputs
``spare_g81_or2``     OR2x4, 1.6 um from the   the inverted decision: the decode's
                      decode                   output or held, into the decode's two
                                               loads
===================== ======================== =======================================

Seven nets change: the two new ones (``eco_config_held``,
``eco_take_config_n``), the decode's output, the two valid registers'
outputs (``u_packet._00325_`` and ``u_table._00826_``) and the group's two
tie nets, which the spares leave. None of them had wire above M5, so no
wire had to be kept. Of the group's 1,230 spares, 2 are used and 1,228 left
(one NAND2 and one OR2 of 82 each).

Routing and masks
-----------------

The seven nets were routed in a session of their own with the other 62,365
nets held as special wire (``flow/metal_route.tcl``): 73.5 um of new wire on
M2 to M5, no router violation, 5 s. The splice wrote only those nets' entries
and found every other net, the components, pins and supply wiring the
base's byte for byte. The GDS comparison by layer against the base's:

====== ================= ====================
Layer  Shapes that       Area that differs
       differ            (um2)
====== ================= ====================
M1     14                0.00
V1     14                0.00
M2     79                0.58
V2     33                0.00
M3     99                0.18
V3     34                0.00
M4     92                1.31
V4     30                0.00
M5     44                0.39
====== ================= ====================

Every cell placement (192,878) and every other layer, M6 to M9 and V5 to V8
among them, are the same. The router's check of the whole layout lists the
base's single marker (the supply net at the keep-out's edge on M2) and no
other, and the wiring check finds no open. Sign-off's frozen check (14 items,
``base_layers`` and the masks from M6 and V5 up) passes, with 0 cells added,
removed, resized or moved and 7 nets rerouted. The comparison's bad-input
test (``make metal-route-test``) fails a GDS with one cell moved.

Timing through the fix
----------------------

The worst paths through the header decode and the two spares, on sign-off's
extraction of each database (``scripts/metal_paths.tcl``):

========================= ============ ============ ==========================================
Through                   Base         ECO          Worst path on the ECO
========================= ============ ============ ==========================================
header decode, setup SS   +329.2 ps    +320.7 ps    lane 0 FIFO pointer to the head pop
NAND2 (held), setup SS    n/a          +481.2 ps    builder's valid to the head pop
OR2x4 (decision), setup   n/a          +320.7 ps    as the decode
header decode, hold FF    +89.0 ps     +97.0 ps     head word to ``head_valid``
NAND2 and OR2x4, hold FF  n/a          +67.3 ps     packet unit's valid to ``head_valid``
========================= ============ ============ ==========================================

The fix spends 8.5 ps of the header decision at SS, against 50 ps budgeted
from the Liberty tables, because the OR2x4 gives the decode's loads a sharper
edge than the NAND5 did. The whole block is timed again at every corner in
the views and by sign-off: setup +57.1 ps at SS and hold +2.6 ps at TT, as on
the base, since no other path changed.

Proofs and simulation
---------------------

* The equivalence checker gave no answer on the ECO's final netlist
  (INCONCLUSIVE, with either synthesis as the guide), because the memories'
  clock gate copies and the spare flops have no partner in the RTL. ABC's
  proof of ``scripts/eco_patch.py`` stands in, as for ``edec_eco2``: every
  register, clock-gate enable, memory input and port, 16,262 pins, equal to
  the fixed RTL's synthesis. The 82 spare flops need no twin, and the check
  holds that only scan inputs read them. The base's netlist is refuted at
  one pin. Sign-off's equiv and rtl checks pass.
* The error mask cases run on the ECO's netlist (gate level, the kit's cell
  models): poll, queue, builder and ended pass. On the base's netlist poll,
  queue and builder fail, as on release 1.2's RTL.
* Scan shift through all 16 chains and the reset simulation pass on the
  ECO's netlist. The views check passes at three corners.

Open
----

The fix took spares from the group on the header decode alone. A fix in a
lane would take a flop from its channel's groups, whose clock and chain are
planned but untried. Repair with spare buffers was not needed and is not
scripted. The kept-wire path of the routing was tried only on the trial
change of ``runs/metal_route.rst``, since no net of this fix had wire above
M5.
