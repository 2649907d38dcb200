Nannyberry-EDEC plan
====================

Nannyberry-EDEC is the JPEG XL prefix-code entropy decoder of the image decode
chip. It takes a 64-bit bitstream from the NoC read DMA on ``fab_clk``, builds
canonical prefix codes from the table packets in that stream, and decodes four
image groups at once, one per lane, into four credit-based token streams on
``core_clk``. The chip carries two copies. The block is hardened flat on ASAP7
and closed at 900 MHz at SS (0.63 V, 100 C). What the neighbours see is in the
interface specification (``doc/interface.rst``).

Units
-----

========================== ============== ===========================================================
Instance                   Module         Job
========================== ============== ===========================================================
``u_packet``               edec_packet    resets, bitstream crossing, framing, configuration,
                                          barriers, lane FIFOs, lane room, status queue
``u_table``                edec_table     prefix-code headers, canonical codes, table writes
``u_lane0`` to ``u_lane3`` edec_lane      window, token loop, hybrid integers, LZ77 copy, context map
``u_output``               edec_output    output FIFOs, credit counters, status merge on stream 0
========================== ============== ===========================================================

Each lane holds five memories behind wrappers: ``u_desc0`` and ``u_desc1``
(fakeram7_64x256, one word a cluster), ``u_sym`` (fakeram_256x64, the sorted
symbols) and ``u_hist0`` and ``u_hist1`` (fakeram_256x64, the LZ77 history).
All unit registers use synchronous resets from ``core_reset``, the core reset
after its synchronizer and stretch.

Table memory formats
--------------------

The builder writes the same tables into every lane. For cluster ``c``, word
``c`` of ``u_desc0`` holds the length limits and word ``c`` of ``u_desc1`` the
symbol bases and the hybrid-integer configuration. ``first[L]`` and
``count[L]`` are the canonical first code and the number of codes of length
``L``, and ``offset[L]`` is the index in the symbol table of the cluster's first
symbol of length ``L``.

============ ============= ====================================================================
Memory       Bits          Field
============ ============= ====================================================================
u_desc0      16(L-1) +: 16 ``limit[L] = (first[L] + count[L]) << (15 - L)``, L = 1 to 15
u_desc0      240           one-symbol flag
u_desc1      10(L-1) +: 10 ``base[L] = (offset[L] - first[L]) mod 1024``, L = 1 to 15
u_desc1      159:150       symbol index of a one-symbol code
u_desc1      163:160       split exponent
u_desc1      166:164       msb_in_token
u_desc1      169:167       lsb_in_token
u_sym        16 j +: 16    symbol of index ``4 w + j`` in word ``w``
============ ============= ====================================================================

Unused bits are zero. The symbols of all clusters share one table of 1,024
entries, cluster after cluster, each cluster's symbols sorted by length and
then by value.

The lane decodes with these. ``peek`` is the next 15 stream bits in canonical
order (the next bit is bit 14, and bits past the window's end read 0). The
length is the least ``L`` with ``peek < limit[L]``, or 0 when the one-symbol
flag is set. The symbol index is ``(base[L] + (peek >> (15 - L))) mod 1024``,
or the one-symbol index for length 0. A complete code has ``limit[15] =
32768``, so every ``peek`` finds a length.

The lane configuration word, written to every lane at each build:

========= =============================
Bits      Field
========= =============================
7:0       context_last
8         lz77_enable
24:9      lz77_min_symbol
32:25     lz77_min_length
36:33     lz77 split exponent
39:37     lz77 msb_in_token
42:40     lz77 lsb_in_token
48:43     lz77_distance_cluster
========= =============================

Table writes and builder scratch
--------------------------------

The packet unit passes a table packet to the builder as its header word
followed by its payload words, with ``table_last`` on the final word (the
header itself when the length is 0). The builder takes that final word only
after the build has ended and its last write has landed, so the packet unit
counts the table packet done when the word is taken. ``tables_valid`` has its
new value by then. On ``fabric_abort`` the packet unit drops the cut packet,
and the builder stops, reports reason 3 if a build was running, and leaves the
tables invalid.

The builder drives one bus that every lane takes, and a scratch port into lane
0's history memories. Each lane registers these inputs once before its
memories and context map, so a write lands two cycles after the builder drives
it, and scratch read data is valid on the second cycle after the request.
``building`` is high from the builder's first word of a table packet until
every write of the build has landed. It switches every lane's memory ports to
the bus and opens every lane's clock gate.

Each lane's clock gate is open while the lane is enabled, while ``building``
or ``core_reset`` is high, and while the lane itself has an output or a group
to finish, so the gate never stops a lane with an output high.

================================ ======================================================
Signal                           Meaning
================================ ======================================================
``desc_write[1:0]``              write ``desc_data`` at ``desc_address``: bit 0 to u_desc0, bit 1 to u_desc1
``sym_write``                    write ``sym_data`` at ``sym_address`` in u_sym
``map_write``                    context ``map_context`` takes cluster ``map_cluster``
``lane_config_write``            take ``lane_config``
``scratch_enable``, ``_write``   access lane 0's history, ``scratch_select`` 0 for u_hist0, 1 for u_hist1
================================ ======================================================

The interface specification bounds a build by ``129 W + 17 S + 134 C + 114``
core cycles. We count it from the builder's state machine, state by state:

* The window loads a word when 10 bits or fewer are left, in a cycle that
  reads no field, and drops unread words one a cycle: W.
* Reading a symbol's length takes two cycles for a literal and four for a
  repeat code (decode, count, delta, check), and each takes at least one bit
  of a build that succeeds, so zero literals and repeats cost at most 128 W.
* Each list entry is scanned once per code length in use (at most 15) and
  added in up to two cycles: 17 S.
* A cluster's fields, its code-length code (18 lengths, read and assigned),
  its limits and bases (15 cycles each) and four drain cycles per scan pass
  come to at most 74 + 4 x 15: 134 C.
* The packet's fields, up to 96 context map entries, the finish and the
  drain take at most 109 cycles, and the crossing adds at most one
  ``fab_clk`` cycle and three core edges: 114.

A one-off check in the simulator, which the project does not keep, timed
every build of the test cases and of the cut run's cases on revision C. Each
matched these per-state counts exactly, and the tightest came to 0.87 of the
bound's finer form
``W + (K + 2) S + 2 Z + 4 R + (4 K + 74) C + 114``, with K the code lengths in
use, Z the zero literals and R the repeats.

Lane FIFOs
----------

Each lane's FIFO in the packet unit holds 8 entries of 64 data bits and a
two-bit tag. A group's first packet pushes its header word with tag START
(``value_count`` in bits 63:32, ``start_context`` in 27:20), and every payload
word is pushed with tag DATA, except the group's last word, which has tag LAST.

A lane takes a START entry only when it is idle. When a group ends, normally or
on an error, the lane sends its end marker and drops entries up to and
including the LAST one. ``group_end`` pulses once a group, when both are done.
The packet unit counts groups opened against ``group_end`` pulses, and a
barrier waits until the counts are equal on every lane.

On ``fabric_abort`` the packet unit forgets its open groups and pushes nothing
more until a table packet builds. Each lane aborts its group in progress, then
takes every entry left in its FIFO until the FIFO is empty, and ends each group
whose START it meets there with status code 7 and an aborted end marker.
The pulse lasts one cycle, so a lane that ends a group or its flush in that
cycle must take it from the pulse itself and not from its own ``flushing``,
which the pulse sets only at the edge (revision C, see `Port mends of
revision C`_).

Token loop
----------

The loop runs in four cycles, against the specification's limit of five, so
four lanes peak at 1.0 tokens per cycle.

============================ ========================================================================
Cycle                        Work
============================ ========================================================================
1, next context              refill the window, take the next 46 bits (masked past the end), choose
                             the context, look up its cluster, drive the descriptor address
2, compare                   512 descriptor bits, 15 compares of ``peek`` against ``limit[L]``,
                             one-hot select of length, base and code bits, drive the symbol address
3, symbol                    symbol out, LZ77 length check, extra-bit count and overflow for both
                             configurations, underrun check
4, value and consume         assemble the value, advance the window, send the value
============================ ========================================================================

The symbol read moves into cycle 2, straight behind the compare, so that the
hybrid-integer work has a cycle of its own. The window is two 64-bit slots
used as a ring with one rotator, which is much cheaper than shifting 128 bits.
The loop waits in cycle 4 while the output queue is full.

The loop's one-cycle compare is the risk path. The descriptor memories' read
data (about 240 ps after the clock at SS with the 10% derate) feed fifteen
16-bit compares and a priority select within one core cycle, so the compare
logic sits in the lane's channel between the descriptor memories' pin edge and
the symbol memories' pin edge, and its timing is judged at placement.

History
-------

Value ``p`` of a group (counted from 0, modulo 1,024) is held in ``u_hist0``
when ``p[1]`` is 0 and in ``u_hist1`` otherwise, at address ``p[9:2]``, in the
low half when ``p[0]`` is 0. An even value waits in a holding register for its
odd partner, and each finished word waits in its memory's pending register. A
pending word is never written in a cycle that reads its memory, so a read that
meets it finds it in a register. Copies run at one value a cycle, and distances
1, 2, 1,023 and 1,024 all read the right value.

Throughput budget
-----------------

Four lanes at four cycles a token give a peak of 1.0 tokens per cycle, against
the specification's 0.8. The 20% between them pays for these bubbles:

* a group start, where the lane takes the START entry and fills its window
  before the first peek (a few cycles a group);
* an LZ77 distance token, which takes a loop pass and sends no value, though
  the copy that follows sends one value a cycle and more than repays it;
* a lane that runs dry because the input favours other lanes. ``bs_room``
  lets the DMA send only to lanes with room, so a lane runs dry only when the
  input itself is short, and 64 bits at 800 MHz are about seven times what
  four lanes consume at 8 bits a token;
* credit stalls, which the workload does not have (credits return at once).

The workload run measures the figure from the first value token to the last
over all four streams.

Clocks and resets
-----------------

=========== ========= ============ ================ ==============
Clock       Period    Uncertainty  Port budget       Mode shift
=========== ========= ============ ================ ==============
core_clk    1,111 ps  35 ps setup  390 ps in, out    10 ns
fab_clk     1,250 ps  40 ps setup  560 ps in, out    10 ns
=========== ========= ============ ================ ==============

Hold uncertainty is 8 ps on both. A token port therefore leaves
1,111 - 390 - 35 = 686 ps inside the block, and a bitstream port
1,250 - 560 - 40 = 650 ps, so every port is registered right behind its pin.
Every input is driven by BUFx2_ASAP7_75t_L and every output sees 3 fF.

The only crossings are the bitstream FIFO (8 entries of 66 bits in flops,
Gray pointers through two-flop synchronizers), the lane-room counters that
return from the core domain in Gray code, and the reset statuses of each
domain synchronized into the other. Each is bounded by
``set_max_delay -ignore_clock_latency`` of one core period with
``set_false_path -hold``, as are both reset inputs. No clock groups are used.

The clock trees are built for the registers alone, with ``BUFx4`` to
``BUFx12f`` and a ``BUFx16f`` root, 30 ps of skew and 60 ps of slew at SS.
The memories are then clocked ahead of their lane's registers, because each
memory input needs 50 ps of hold at every corner, and a register's
clock-to-output and a short wire give only 25 to 40 ps at FF. Each memory has
its own buffer, hung on the net of its lane's gated tree whose arrival comes
nearest to the leaf registers' less 70 ps at SS (about 44 ps at FF). The
buffer stands beside that net's driver, so the long wire to the memory does
not load the lane's tree. The buffers' inputs still load each lane's gated
clock, which delays that lane's registers after the tree is built. On the
release 1.1 layout they arrive on average 18 to 40 ps after those of the
table builder, packet unit and output unit at SS, which the repair's hold
margin covers.
The advance costs the writes into the memories what it gives the reads out of
them, and the writes had over 90 ps to spare at SS (the least, +97.7 ps, on
a symbol memory's address). Before the trees, placement and its repair see
the same advance as an ideal latency on the memories' clock pins.

Registers use synchronous resets, because no ASAP7 scan flop has an
asynchronous one. Only the reset synchronizers use DFFASRHQNx1, and they and
the crossing synchronizers stay off the scan chains.

RTL freeze
----------

The RTL froze at commit 7092a95, with ``NUM_CONTEXTS`` at 96. Synthesis gives
51,885 cells (12,691 registers, 389 inferred clock gates), and the outline
derived from that netlist is frozen at a core of 283.392 x 189.000 um in a die
of 285.552 x 191.160 um (54.0% at 3:2). Every later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

Floorplan
---------

The outline follows from 54% starting utilization, counted as standard cells
after the scan swap, taps and the 20 macros over the core, at 3:2. The
floorplan script derives it from the synthesized netlist and prints the sum.
For the sized netlist (96 contexts, inferred clock gates):

================================== =============
Item                               Area (um2)
================================== =============
standard cells                     6,964.7
scan swap (12,613 flops)           919.5
taps (estimate)                    183.7
macros (8 of 1,556.1, 12 of 702.2) 20,875.7
total                              28,943.6
core at 54%                        53,599
================================== =============

The core is 283.4 x 189.0 um (3:2 rounded to the row and column grid), in a
die of 285.6 x 191.2 um with a 1.08 um margin. The keep-out is the die's
northeast fifth by quarter, rounded out to the site and row grid, so it runs
57.132 x 48.060 um from (228.420, 143.100) to the corner.
It holds no rows, cells or macros, a routing blockage covers M1 to M4 in it,
and the grid script cuts every grid shape below M8 and every via out of it.

Each lane is a column a quarter of the core wide (70.9 um), lane 0 at the
west. In a column the two descriptor memories are stacked at the west edge
with their pins facing east (MY, 93.6 um tall), and the symbol and history
memories are stacked at the east edge with their pins facing west (R0, 126 um
tall). The lane logic fills the channel between the pin edges, which is
70.9 - 33.25 - 16.72 = 20.9 um wide, or 16.9 um of rows after the 2 um halos,
above the 14 um that rows need for taps. Neighbouring lanes' stacks meet back
to back, and the outer stacks sit on the core's west and east edges. Stacked
memories stand 0.96 um (20 tracks) apart, because abutted ones left spacing
faults at the pins near each memory's top edge. All stacks start on an 8 um
south band, so the tall stacks end at 1.08 + 8 + 126 + 2 x 0.96 = 137.0 um,
6.1 um below the keep-out (the script stops below 2.5 um). The north band,
from 137 um up and west of the keep-out, holds the packet unit, the table
builder and the lane FIFOs, under the bitstream pins.

Global placement fences each unit in a region derived from the placed
memories. A lane owns its channel from the core's south edge up to the north
band and the part of its column above its descriptor stack, 4 um clear of the
memories so that their pin edges keep room for wires. Its cells, context map and copy unit included, and the output
unit's stream for that lane are placed there, next to the lane's token pins.
The north band, from 2 um above the tallest stack, takes the table builder
and the packet unit. The rest of the output unit is not fenced, because
almost all of its nets run to the four streams, and it settles in the south
band. The floorplan check holds at least 90% of each lane's cells, context
map and stream in its own region and 95% of the table builder and packet unit
in the band.

========================================= ======================== ===================================
Pins                                      Edge                     Order
========================================= ======================== ===================================
``bs_*``, ``fab_*``                       north, west of keep-out  any
``tokN_*``                                south                    lane 0 west to lane 3 east, each
                                                                   stream's pins under its own lane
``core_*``, ``scan_en``, ``scan_in``      west                     any
``scan_out``                              east, below keep-out     any
========================================= ======================== ===================================

Release 1.0 placed the pins by these rules. Since then they stand where that
release put them, as handed to the chip: ``flow/pin_positions.tcl``, written
by ``scripts/freeze_pins.py`` from that release's final DEF, places every
signal pin, and the floorplan check still holds the edges and the order.

Power grid
----------

The block's supply pins are the M9 straps. Every level of the grid is a real
strap, so no via stack lands on a bare pad:

========= ========== ========== ===================================================
Layer     Width      Pitch      Role
========= ========== ========== ===================================================
M1, M2    0.018 um   rows       followpin rails
M5        0.12 um    5.4 um     from the rails and the memories' M4 pins
M6        0.288 um   5.4 um     across the M5 straps
M7        0.544 um   10.8 um    up to the mesh
M8, M9    1.6 um     10.8 um    mesh, M9 straps are the block's pins
========= ========== ========== ===================================================

Signals route on M2 to M7, so the straps there take about 4% of M5's tracks,
11% of M6's and 10% of M7's. M8 and M9 carry no signals, so they are dense.
The straps on M5 to M7 stop at the keep-out's south and west edges, and the
M8 and M9 mesh crosses it without vias. The grid script removes every via
inside it and stops if a strap would run along its edge. Signal wires on M5
to M7 may cross it, as the specification allows. The LEF abstract leaves M1
to M4 and the threshold layers open over it, for the chip's monitor.

The specification allows 3% static drop per rail, 21 mV at the typical
corner's 0.7 V where the drop is judged. The macros have no characterized
power, so the sign-off configuration adds 3 mW to each memory, as the
specification says. The memory models' own Liberty tables give each about
2.6 mW more in the workload run, and the sign-off command counts both, so the
20 memories draw 111 mW (60 mW of it assumed) and the logic 16 mW of the
127 mW on the release 1.1 layout. That is more than 3 mW a memory, so power and drop err on the safe
side.
Bumps stand on a 50 um pitch for each rail, VDD at (25 + 50 i, 25 + 50 j) and
VSS at (50 + 50 i, 25 + 50 j), and each is a 16 um pad on the nearest M9 strap
of its net, fed along those 16 um (``scripts/feed_points.py`` writes the
sign-off configuration's table from the routed DEF). The first grid, with M5
straps at 10.8 um as the only level between the rails and the mesh, dropped
6.4% and 11.3%. The grid above dropped 1.4% (VDD) and 1.7% (VSS) in the same
analysis on the release 1.0 layout, with the memories' pins the worst points.
On the release 1.1 layout it drops 1.7% and 1.8%, worst at lane 0's memory
clock buffers, which stand together beside the lane's clock gate.

Kit update and ECO
------------------

The late kit update withdraws the lowest-drive SLVT buffers and inverters
(INVxp33, INVxp67, INVx1, BUFx2 and HB1xp67) and every FAx1, MAJIxp5, MAJx2
and MAJx3, and raises wire capacitance by 10% on M1 to M3 and 6% on M4 to M7.
``scripts/kit_update.py`` writes the updated views into ``build/kit_update/``
and leaves the installed kit alone: the Liberty files with the withdrawn cells
marked don't-use, and the extraction rules and layer RC with the capacitance
scaled.

A full adder can only be rebuilt from three or more cells, so replacing the
withdrawn cells in an ECO could use the whole allowance of 8% changed
instances. The baseline therefore never uses them, from synthesis (with no
adder map) through every repair, and its repair keeps 25 ps of setup margin on
both clocks for the added capacitance.

The ECO is a stage on the signed-off routed database (``flow/eco.tcl``, run by
``make eco``). It loads the updated views, extracts with the updated rules and
times both corners. A withdrawn SLVT buffer or inverter would be swapped for
its LVT twin, and the stage stops on an adder or majority cell, which needs
new logic. Setup and hold are then repaired by sizing and buffering alone,
with 5 ps margins. A cell whose inputs are all tied has a constant output,
which our timer gives no slew while sign-off still times it, so each such cell
is sized up once to the next cell of its function. Unchanged cells are
locked while the new and resized ones are legalized, and every net whose pins
changed loses its wires and is routed again from incremental global routes. The stage writes the database, GDS,
netlists and the same views as the baseline into ``build/edec_eco/``.

``make check-eco`` compares the ECO's DEF with the baseline's. It allows no
withdrawn instance and no change to the SRAMs, pins, die, keep-out or taps,
and counts the standard cells that were added, removed, resized or moved
against 8% of the baseline's. The sign-off configuration ``edec_eco`` judges
the ECO with the same limits at the updated extraction rules, and its frozen
table holds the ports and the clock tree to the baseline's netlist and lets
the logic differ only by sizes.

On the release 1.0 layout the update cost the worst setup path at SS 8.3 ps
(+99.1 to +90.8 ps in the sign-off runs), and hold at FF went from +8.8 to
+10.9 ps, with no instance changed. On the release 1.1 layout it cost
6.1 ps (+109.5 to +103.4 ps), and hold at FF went from +8.5 to +9.7 ps. There, sign-off found two pins at 335 ps of slew at SS (limit
320 ps) behind a NOR4xp25 whose inputs are all tied, which the baseline had
met by 0.4 ps. The ECO sizes up the 35 constant cells (0.06% of the
instances), and no cell was withdrawn. The memory legs of every lane's token
loop lose 6 to 10 ps to the update (``make eco-loops``).

Release 1.2 functional ECO
--------------------------

Release 1.2 lets a barrier cut the groups that it finds open (the interface
specification, Barrier with an open group). The chip already holds the kit
update's database, so the change is made as a functional ECO on it, level
``edec_eco2``, and the released levels are rebuilt from unchanged sources.

The change is a patch. ``eco/rtl.patch``, ``eco/model.patch`` and
``eco/tb.patch`` with the new bench files in ``eco/tb/`` are applied by
``make eco2-sources`` to copies of ``rtl/``, ``model/``, ``tb/`` and
``tests/`` under ``build/eco2/src``. In the RTL:

* The parser sees a configuration or table packet at the head with groups
  open and their FIFOs not full, and in the next cycle pushes one entry with
  tag 3 (cut) into each such FIFO from a register, and clears the open bits.
  Nothing else is pushed in that cycle, since a barrier holds the head.
* The lane fills a cut entry into its window like a data word, which keeps the
  tag off the window's select and off ``go``, the block's worst paths. The
  cycle after (``cut_taken``), the entry's 64 bits come off the window count,
  before any token is checked against it. ``last_loaded`` and ``cut_seen`` are
  set on the same take, so the window takes no more words and an underrun
  ends with the free end code 1. The status word maps that code to 8, so the
  status queue masks it with bit 7 as it does every code. In DROP the cut
  entry ends the group's data as a last word does.
* A cut entry's pop is counted with the others, and the freed count holds over
  the following step (``cut_owed``). The late ``pop`` then stays off any new
  adder, and ``bs_room`` never counts the unreserved entry.
* Groups still to end survive a fabric reset in the parser's outstanding
  count. A barrier after the reset then waits until the aborted groups have
  ended on their lanes, so no new group meets a late marker or the lane's
  flush.

The ECO netlist is built by ``scripts/eco_patch.py``. It simulates the kit
update's netlist and the patched RTL's synthesis (same script as the released
levels) on the same random register states and inputs, with eight blocks of
different bias so that wide conditions take both values. Clock gates pair up
by the registers that they clock. A register input, gate enable or memory pin
whose function changed is first tried as one gate (AND, OR, XOR or a hold
mux) between its own net and one side signal, and otherwise gets the new
netlist's logic copied back to the first nets that the routed netlist already
carries. The patched copy must then equal the target at every pin on fresh
patterns, and patterns that tell them apart join the matching set until it
does. Synthesis leaves the new registers' names as the patched RTL's, so
sign-off's equivalence pairs them.

``flow/eco2.tcl`` applies the patch to ``build/edec_eco/final.odb`` at the
updated RC with the update's Liberty. New cells start at the mean of the old
pins on their nets, clamped into their unit's region, and only they are
legalized. New registers become scan flops, take the clock leaf of their
nearest register on the same gate and join its chain right after it, and
``build/edec_eco2/eco2_chains.txt`` lists the chains. Repair sizes and
buffers with every start cell held and every net that reaches only start
cells, SRAMs and ports held too, so it works inside the patch's cones
alone; the changed nets are routed from
incremental global routes, and a second round repairs what the extracted
wires show. ``make check-eco2`` then holds the ECO to 1% changed standard
cells of the start's, with no withdrawn cell and SRAMs, pins, outline,
keep-out and taps unchanged, and lists each changed cell with its kind.

Release 1.3: the 1 GHz grade
----------------------------

Release 1.3 is a faster grade of the block for the same slot on the chip.
Level ``edec_1g`` runs ``core_clk`` at 1.0 ns at SS with ``fab_clk`` still at
1.25 ns, decodes as release 1.2 does, and keeps ``edec_eco2``'s die, pins, pin
order and keep-out. It is built afresh from release 1.2's patched RTL
(``build/eco2/src``), on the updated kit from synthesis on: the withdrawn
cells are don't-use everywhere, and the layer RC and extraction rules are the
update's. ``make edec-1g`` builds it in ``build/edec_1g`` with the released
stages, which read its settings (``flow/edec_1g.tcl``) after the released
ones. The released levels build exactly as before (``runs/level_settings.rst``).

The constraints differ only in the core period. A token port now leaves
1,000 - 390 - 35 = 575 ps inside the block, and the crossings' bound of one
core period (1,000 ps) is still shorter than either period, so every
exception keeps its reason. Repair aims 20 ps past the clock at placement and
global route, which covers what detailed routing took from the estimate in the
functional ECO's runs (8 to 20 ps).

Synthesis keeps the units but lets constants cross their borders, so no cell
is left with a constant output (``runs/constant_cells.rst``). Each constant
``scan_out`` then sits on a tie of its own, which the scan stitch replaces by
a port buffer.

Each memory is clocked by a copy of its lane's clock gate, placed beside its
clock pin and wired to the gate's enable and scan enable, so gating is as the
RTL has it and the lane's gated tree carries its registers alone. The copy is
the smallest ICG that drives the memory's clock pin within 60 ps at SS. It
takes its clock from a buffer that stands beside a net of the tree above the
lane's gate, and the clock tree stage keeps the net and buffer size whose
arrival comes nearest to the lane registers' mean less the memory's advance.
The advances are budgeted from the loop legs:

========== ======== ================================================
Memory     Advance  Reason
========== ======== ================================================
u_sym      40 ps    peek and compare lose it, the symbol leg gains it
u_desc0/1  90 ps    the context leg pays for the compare leg's gain
u_hist0/1  70 ps    as released, covers the write inputs' hold
========== ======== ================================================

The ``scan_en`` tree is planned at global placement, one trunk for each lane
column and one for the north band, with leaves of at most 32 SE pins
(``runs/scan_enable_tree.rst``).

Release 1.4
-----------

Release 1.4 fixes a fault of the error mask by a metal-only ECO. Its base,
level ``edec_spare``, is the 1 GHz grade built again from the same RTL,
constraints and kit with groups of spare cells over its logic
(``flow/edec_spare.tcl``, ``make edec-spare``). Level ``edec_metal`` then
changes only the metal of that base's routed database.

Spare cells
~~~~~~~~~~~

A group holds one each of INVx2, INVx4, BUFx2, BUFx4, NAND2xp5, NOR2xp33,
AND2x4, OR2x4, AOI22xp5, OAI22xp5, XOR2xp5 and XNOR2xp5, an SDFHx1 scan flop,
and a TIEHI and a TIELO of its own, all LVT. The fix needs one AND2 or OR2 of
x4 drive after the header decode, so every group has both. The inputs of the
NAND2, AND2 and AOI22 are tied high and the rest low, and the outputs are
left open. The flop has its D on the low tie and SE on ``scan_en``, and takes
its region's clock: a lane's gated clock in the lane, and ``core_clk`` (the
clock of the packet unit and the output unit) in the north and south bands.
It is stitched and restitched like every other scan flop. The logic and ties
are dont_touch, so repair and fill keep them. The flop is not, because the
clock tree builder stops on a dont_touch register.

The count follows from the reach. Every logic cell needs a whole group within
20 um, Manhattan, measured to the group's farthest cell. A group packs within
1.5 um of its anchor, so the anchors are planned at R = 18.5 um over every
row between the memories' halos, where repair puts cells too. Global
placement puts the groups on free sites after its timed pass, and they stay
there, firm:

=============================== ============== ====== ==========================================
Zone                            Rows (um)      Groups Anchors
=============================== ============== ====== ==========================================
lane channel, each of four      16.9 x 131.9   7      a column on the midline, 18.8 um apart
free area above the west stack  35.3 x 33.4    4      2 rows of 2
north band, west of keep-out    227.3 x 51.1   25     3 rows of 8, the middle one shifted (9)
strip under the keep-out        56.1 x 4.1     2      1 row
south band                      283.4 x 6.0    10     1 row, 28.3 um apart
header decode                                  1      on the decode's NAND5
total                                          82     1,230 cells
=============================== ============== ====== ==========================================

A column on a channel of width w reaches R - w/2 = 10.1 um along it, so its
anchors may stand 20.1 um apart, and a row in the south band may likewise
stand 2R - h = 31.0 um apart. The band holds the output unit's cells and the
clock trees' lower buffers beside the channels and repair buffers anywhere
under the memories, so it is covered whole. Covered only where logic stood
at global placement, it left a repair buffer 29.5 um from the nearest group.
In a free area the 2 x 2 grid leaves every point within W/4 + H/4 = 17.2 um.
In the north band, with a pitch p of 28.4 um, a point between two shifted rows
lies within p/4 + g/2 of an anchor and a point on the edge within e + p/2, so
the rows may stand g = 2R - p/2 = 22.8 um apart and e = R - p/2 = 4.3 um from
the edges. Three rows then reach 2e + 2g = 54.2 um, and rows without the shift
would need 36 groups. One more group stands on the header decode, the NAND5
whose output (the inverted ``take_config``) drives the enable of the
configuration registers' clock gate and the head pop. The flow finds it from
that gate and stops if it is missing.

The flow stops if a group spreads wider than planned, or if a sample of the
rows or a placed cell is out of reach. ``scripts/spare_reach.tcl`` then holds
the placed and routed layouts to the reach and to 10 um at the header decode,
and checks that every spare is whole, unresized, in place, tied and clocked as
planned, with each flop beside a scan flop of its own clock leaf (``make
edec-spare-checks``).

Metal-only ECO
~~~~~~~~~~~~~~

The fix holds a configuration at the head while a status word raised before
it is still held, by the packet unit (codes 5 and 6) or by the table builder
(code 1 after a fabric reset), so that the status queue judges every word by
the mask in force when its packet was taken. In the RTL it is one more term
of ``take_config`` (``eco/metal/rtl.patch``):

.. code-block:: systemverilog

   assign config_free = !status_valid && !builder_status_valid;

Both terms are register outputs, so they are combined apart from the header
decision. On the base the header decode is a NAND5 whose output is the
inverted ``take_config``. A spare NAND2 of the group beside it takes the two
valid registers' inverted outputs, which gives the held term, and a spare
OR2x4 takes the decode's output and the held term and drives the decode's two
loads (the clock gate's enable and the head pop). So exactly one gate follows
the header decode, and the register terms settle long before it.

The budget comes from the kit's Liberty tables at SS. From its A input the
OR2x4 takes 47 to 55 ps at 80 ps of input slew (the NAND5's edge) and 3 to
6 fF of load, while it gives the two loads a sharper edge than the NAND5 did,
so 50 ps was allowed. The header decision's worst path on the base runs into
the head pop with +315.6 ps at SS in our extraction, and +453.5 ps into the
clock gate's enable, so the fix fits with room to spare. The stage
(``flow/metal_eco.tcl``) finds the decode from the configuration registers'
clock gate, takes the nearest free spares of each kind, changes connections
only, and lists the changed nets: the decode's output, the two valid
registers' outputs, the two new nets and the two tie nets that the spares
leave.

The released ECO stages destroy each changed net's wire and run the detailed
router over the whole database, which moves neighbours and clock trunks.
Here the changed nets are routed in a session of their own, opened from the
patched DEF, in which every other net is held as special wiring and the
changed nets may use M2 to M5 (``flow/metal_route.tcl``). Their wiring is
then spliced into the patched DEF (``scripts/def_splice.py``), which fails if
any other net, the components or the supply wiring differ from the base. A
changed net with wire above M5 keeps it, and none of the fix's nets has any.
The GDS of the result is compared with the base's layer by layer before
anything else reads it (``scripts/gds_layers.py``), and only M1 to M5 and V1
to V4 may differ. The whole block is then timed at every corner for its
views, and signed off with ``base_layers`` and the masks from M6 and V5 up
frozen against the base.

Release 1.5
-----------

Release 1.5 adds level ``edec_rev_b``, revision B of the 1 GHz base, built
from the fixed RTL with hold timed at TT as well as FF and repaired again on
the routed extraction.

Keep-out halo
~~~~~~~~~~~~~

The chip's monitor may route M1 to M4 right up to the keep-out's edge. On the
released levels the rows end at that edge, and the M2 rail of the row just
below the keep-out stops 0.018 um short of it, which the router's check marks
as an end-of-line keep-out fault on M2 (0.031 um ahead of a line end). So
``edec_rev_b`` keeps a halo on M1 to M4 along the keep-out's west and south
edges, sized by the largest spacing that the kit's tech LEF gives on those
layers:

===== ============================================ ========
Layer Rule                                         Spacing
===== ============================================ ========
M1    SPACING                                      0.018 um
M2    SPACING                                      0.018 um
M3    SPACING                                      0.018 um
M4    SPACING                                      0.024 um
M4    SPACINGTABLE PARALLELRUNLENGTH, WIDTH 0.025  0.072 um
===== ============================================ ========

The wide-wire row of M4's spacing table, 0.072 um, is the largest, and the
end-of-line and corner rules of these layers (0.048 um at most) stay inside
it. The setting ``keepout_halo`` holds it. The floorplan rounds it out to
whole sites of asap7sc7p5t on the west edge, 2 x 0.054 = 0.108 um, and to a
whole row on the south edge, 0.270 um. Rows beside and under the keep-out
then end at 228.312 um instead of 228.420 um, and the row below the halo ends
there too, because its upper rail would otherwise run along the halo's edge.
This takes 1,390 sites (20.3 um2) out of the rows. The grid script blocks
M1 to M4 over the halo while the grid is built, so the rails and their via
arrays stop 0.018 um short of it as they did at the keep-out, and it stops if
any M1 to M4 grid shape remains in the halo. The keep-out itself, its
placement and routing blockages and the opening of the LEF abstract over it
are as released. A second routing blockage on M1 to M4 starts 0.072 um from
the keep-out, so that wires keep the spacing too. It does not cover the whole
rounded halo, because its edge would then face the rails' ends 0.018 um away,
inside M2's end-of-line keep-out. The floorplan check fails any row, instance or M1 to M4 grid
wire or via within the halo when the setting is non-zero.

Release 1.6
-----------

Release 1.6 adds level ``edec_rev_c``, revision C of the 1 GHz base. It is
built as ``edec_rev_b`` is, from the fixed RTL with one lane change, and it
is timed with the SRAMs 1.6 times as slow at SS as their typical view.

Memory derate of revision C
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs have a typical view only (0.7 V, 25 C, a flat 218 ps from clock to
output and flat setup and hold of 50 ps), and the levels up to revision B
time them at every corner as that view with 10% on their delay. The standard
cells on the memory paths take 1.412 to 1.431 times as long at SS as at TT,
so the memories almost certainly slow down by more than 10%. We take a
macro's bit cells and sense path to behave like the kit's SRAM-threshold
devices and read the kit's flops from its Liberty
(``python3 scripts/memory_derate.py``, DFFHQNx1, CLK to QN, SS over TT):

========= ============================ ============
Threshold Middle of the table          Whole table
========= ============================ ============
SRAM      1.519 (rise) to 1.557 (fall) 1.388-1.648
RVT       1.468 to 1.483               1.414-1.585
LVT       1.422 to 1.431               1.376-1.515
SLVT      1.387 to 1.389               1.342-1.465
========= ============================ ============

The derate is therefore 1.6. It covers the SRAM-threshold flop at the middle
of its table, every regular-Vt figure and the logic cells on the memory
paths, and only the SRAM-threshold flop's corners at the table's edges (slow
input slew with a heavy load) go beyond it, to 1.648. Revision C's own
constraints (``constraints/edec_rev_c_memories.sdc``) derate the late
clock-to-output of both memory kinds and their setup check by 1.6 at every
corner, for sign-off and for the layout stages. Only SS binds, because TT and
FF keep hundreds of picoseconds of setup slack. The early derate stays at
0.90 and the hold check as the view gives it, because a memory at SS or FF
needs no more hold than its typical view.

At 1.6 the clock-to-output is 348.8 ps, 109.0 ps more than the 10% derate
gives, and the setup check is 80 ps, 30 ps more. The figures stay estimates:
no SS view of the macros exists, the factor does not cover the table's
corners named above, a memory's own slew and load dependence, its hold at SS
or FF, or its power, which stays the lump the specification gives.

Release 1.7
-----------

Release 1.7 adds level ``edec_rev_c_900``, which signs revision C's
database off at the 900 MHz grade. Nothing is built for it. It judges
``edec_rev_c``'s synthesized netlist, final DEF and GDS, so a chip takes one
database for this block at either grade.

Constraints at 900 MHz
~~~~~~~~~~~~~~~~~~~~~~

The level's functional SDC (``constraints/edec_rev_c_900_func.sdc``) is
revision C's with ``core_period`` at 1111 ps. It sources the same budget,
clock, memory and port files, so the memories stay derated 1.6 and every
figure that the files derive from the core period follows it:

=================================== ================= ========= =========
Figure                              Rule              1 GHz     900 MHz
=================================== ================= ========= =========
``core_clk`` period                 ``core_period``   1000 ps   1111 ps
Scan port budget on ``core_clk``    0.4 of the period 400 ps    444.4 ps
Reset bound (``set_max_delay``)     one core period   1000 ps   1111 ps
Crossing bound, both directions     one core period   1000 ps   1111 ps
``fab_clk`` period                  absolute          1250 ps   1250 ps
Bitstream ports (``bs_*``)          absolute          560 ps    560 ps
Token ports (``tok*``)              absolute          390 ps    390 ps
Scan port budget on ``fab_clk``     0.4 of 1250 ps    500 ps    500 ps
Uncertainty, derates, drive, load   absolute          as is     as is
Memory derate                       absolute          1.6       1.6
=================================== ================= ========= =========

Scan shift is revision C's mode at 10 ns for both clocks. Core-to-core
paths, memory paths, token ports and the crossings gain 111 ps, because a
port budget is the delay outside the block and the rest of the period is
left inside. The scan ports on ``core_clk`` gain 66.7 ps, while the
bitstream ports and the paths within ``fab_clk`` keep revision C's slack. The level's settings (``flow/edec_rev_c_900.tcl``)
are revision C's with this SDC, so the clock report, the memory budget and
the setup report by class time the database at 900 MHz. Its design
description gives ``core_clk`` 1.111 ns and forces no period into the bench,
whose default is 1.111 ns, so the bench and the power workload run at the
900 MHz ratio of core to fabric clock.

Release run
~~~~~~~~~~~

The levels build in two chains side by side, the baseline with its two
ECOs and the 1 GHz levels, each layout run on its pinned eight threads,
after the kit update and the patched sources that both chains read. Within a
chain a level reads the one before it, and some rules name that level's
files only through a phony target, so a chain runs one target at a time. Sign-off and the own checks read databases
of other levels that no make rule names, so they start only after every
build has ended. The sign-off runs keep two at a time on seven cores each,
which already keeps every core busy.

Port mends of revision C
------------------------

Revision C's RTL carries four mends of the function at the ports, in a patch
of their own after its lane change (``eco/rev_c/rtl_ports.patch``), and
revision C is laid out again from it. The model follows the simple code's
order (``eco/rev_c/model.patch``). The other levels keep their RTL, and with
it the four faults (the design review, DR-35 to DR-38).

* The lane takes ``fabric_abort`` from ``aborting``, the pulse or its own
  ``flushing``. DROP then goes to FLUSH in the pulse's cycle, and IDLE aborts
  a START that it meets while flushing.
* The fabric block takes the core reset from a ``fab_clk`` register behind
  the core reset's synchronizer in the fabric domain, so ``bs_ready`` and
  ``bs_room`` change only at ``fab_clk`` edges. The read DMA samples them
  560 ps before the edge, and a port that fell in between would count one
  word differently on each side. The register samples an asynchronous
  assertion once a reset. A late value has the rest of the cycle, about
  650 ps or many times a flop's resolution time, to settle before the DMA
  samples the port. The synchronizer holds the reset for two edges after
  the release, so one that the register misses at an edge is taken at the
  next. Words taken at the edges before the block rises are framed as
  before, and the crossing's clear and the drop after the reset discard
  them, headers included.
* A stream counts a credit only while the receiver holds a token: the
  stream's credits, the credit taken at the edge before (``credit_in``) and
  the token on the port (``valid_q``) sum to less than 8. Credits then never
  exceed 8, so the count needs no clamp.
* The builder remembers a repeated simple-code symbol (``simple_repeat``)
  and fails with reason 1 only at the last symbol, after that symbol's
  alphabet check and before the tree-select bit.

Test
----

Every other flop is swapped to SDFH after the floorplan and stitched by
location after the first global placement into 16 chains, 0 to 14 on
``core_clk`` and 15 on ``fab_clk``. SDFH has only QN, so the chains invert.
Clock gates (ICGx2 in the lane wrapper, and the gates that synthesis infers)
take ``scan_en`` on SE. In shift mode both clocks run at 10 ns from the tester.

Once the clock trees stand, the chains are cut again from groups of flops
that share a leaf of the tree (``flow/scan_restitch.tcl``). A link between
two leaves sees their skew and the derate of both branches, while a link
within a leaf shares the whole clock path, so at FF it had about 19 ps of hold
slack against 11.5 ps across leaves. The groups are taken south to north
into the same 16 chains with the same lengths and ports, and each chain runs
west to east through its groups. That leaves about 750 links across leaves
instead of about 6,100, and the hold repair puts far fewer delay cells on the
shift path (``runs/scan_restitch.rst``).
