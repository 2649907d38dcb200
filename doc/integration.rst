Nannyberry-EDEC integration
===========================

The image decode chip carries two copies of Nannyberry-EDEC. Each copy is a
flat hard macro of 285.552 x 191.160 um on ASAP7 with 20 SRAM macros inside,
closed at 900 MHz on ``core_clk`` and 800 MHz on ``fab_clk`` at SS (0.63 V,
100 C). The bitstream pins on the north edge face the NoC read DMA, the four
token streams on the south edge face the coefficient reconstruction block,
and clocks, resets and scan inputs enter on the west edge. Every figure below
names the run or file that produced it, and the tables that depend on the
layout are generated from it by ``make pin-table`` (see `Pins`_).

Views
-----

The build writes one set of views for the baseline, one for the ECO that
re-closed the block after the late kit update, and one for the functional ECO
of release 1.2 on that database (level ``edec_eco2``, ``build/edec_eco2/``).
Release 1.3 adds the set of a 1 GHz grade (``build/edec_1g/``, ``make
edec-1g``, see `The 1 GHz grade`_). The set
of the kit update (``build/edec_eco/``) remains the one of release 1.1. Both
are timed and extracted with the updated kit's Liberty files and extraction
rules, and their pins, outline and keep-out are the same, so a top built on
one takes the other without a change of its floorplan. On the layout of
release 1.1 the kit update's ECO stage
(``make eco``, ``build/edec_eco/eco.log``) resized 35 cells of the packet
unit whose outputs are tied constants and rerouted 68 nets, and added,
removed and moved no cell. Its GDS, netlists and SPEF therefore differ from
the baseline's inside the packet unit, while its pins, abstract and SDC are
the baseline's.
The functional ECO of release 1.2 (``make eco2``, ``build/edec_eco2/eco2.log``)
added 531 cells in the packet unit and at the lanes' column heads, removed,
resized and moved none, and rerouted 1,047 nets (``runs/release_1_2.rst``).
Its LEF abstract and hand-off SDC are the same files as the kit update's set
(compared with ``diff`` on the build of the release run), while its Liberty
views, GDS, netlists and SPEF differ. Its views pass the views check.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - View
     - File, under ``build/edec/``, ``build/edec_eco/``, ``build/edec_eco2/`` and ``build/edec_1g/``
     - Baseline target
     - ECO targets (``make eco``, ``make eco2``)
   * - GDS
     - ``final.gds``
     - ``make gds``
     - ``make eco``, ``make eco2``
   * - LEF abstract
     - ``views/edec.lef``
     - ``make views``
     - ``make eco``, ``make eco2``
   * - Liberty, per corner
     - ``views/edec_slow.lib``, ``edec_typical.lib``, ``edec_fast.lib``
     - ``make views``
     - ``make eco``, ``make eco2``
   * - SPEF, per corner
     - ``views/edec_slow.spef``, ``edec_typical.spef``, ``edec_fast.spef``
     - ``make views``, with the Liberty
     - ``make eco``, ``make eco2``
   * - netlist
     - ``final.v``
     - ``make final``, under ``make gds`` and ``make views``
     - ``make eco``, ``make eco2``
   * - netlist for gate-level simulation, without taps
     - ``final_sim.v``
     - ``make final``
     - ``make eco``, ``make eco2``
   * - hand-off SDC
     - ``views/edec.sdc``
     - ``make final``
     - ``make eco``, ``make eco2``

The corners are the kit's SS, TT and FF libraries (``flow/settings.tcl``).
ASAP7 has one set of extraction rules, so the three SPEF files of a set hold
the same parasitics. ``flow/views.tcl`` writes each corner's Liberty in a
layout tool session of its own, because with several corners loaded the fast
view would get the slow corner's clock-to-output and hide hold misses at the
top. It times the block with ``views/edec.sdc``, which is the implementation
SDC without its ``set_driving_cell`` lines, because the model would otherwise
count the driving cell into every arc and the top adds its own driver. That
SDC holds the functional clocks with ``scan_en`` left free and refers its port
budgets to register clock pins inside the block, so it serves flat timing of
a copy, not the top's own constraints. The Liberty views carry timing only (no
power), and they give each clock pin its insertion delay as minimum and
maximum clock tree paths.

Release 1.2 behaviour
---------------------

From release 1.2 a configuration or table packet that finds groups open cuts
them instead of waiting for ever (the interface specification, Barrier with
an open group). A cut group that needs bits beyond the data it received
stops with status code 8 (group cut), with the lane in bits 9:8 and masked by
``error_mask`` bit 7, and its end marker has bit 31 set and the count of
values sent. Software that reads a code 8 knows that the DMA broke the rule
of the Bitstream packets section, for example on a frame cut short, and that
the block went on with the next packets. A stream that keeps the rule
decodes exactly as on release 1.1.

The cut waits at the input until every cut lane's FIFO has room for its
entry. A receiver must therefore not hold one stream's credits until
another stream's end marker arrives, or a cut that involves both lanes
waits as long as it does. After a fabric reset, barriers also wait until the
aborted groups have ended on their lanes.

The 1 GHz grade
---------------

Release 1.3 adds a faster grade of the block, level ``edec_1g``
(``build/edec_1g/``, ``make edec-1g``), for the same slot: ``core_clk`` at
1.0 ns at SS, ``fab_clk`` still at 1.25 ns, and release 1.2's function. It is
built from the RTL on the updated kit, so its netlist, placement and clock
trees are its own, while its die, pins, pin layers, pin order and keep-out are
``edec_eco2``'s (sign-off's frozen check against that database). Its LEF
abstract is the same file as ``edec_eco2``'s (compared with ``diff``), so the
chip's floorplan takes either grade without a change.

What the chip changes to take the faster grade:

* the timing views: the grade's own Liberty per corner and its hand-off SDC,
  whose core clock is 1.0 ns and whose port budgets are unchanged (390 ps on
  the token streams, 560 ps on the bitstream), so a token port leaves 575 ps
  inside the block instead of 686 ps;
* the core clock at 1 GHz at the block's ``core_clk`` pin, with the top's tree
  balanced to the insertion delays of the grade's views (the table under
  `Clocks and port budgets`_ is the baseline's, and each handed database has
  its own in the `clock and memory tables of the handed databases
  <integration_budgets.rst>`__);
* power and IR drop: 134.4 mW for the workload at TT and 1 GHz, against
  126.99 mW on ``edec_eco2``, and a static drop of 1.49% on VDD and 1.81%
  on VSS with the same bumps and feed points (estimates, like every SRAM
  figure);
* nothing in pins, outline, keep-out, supplies or scan ports: the 16 chains
  keep their ports, with 797 or 798 flops on each core chain (797 to 802 on
  ``edec_eco2``) and 657 on the fabric chain, and the scan shift runs at
  10 ns as before.

``edec`` and ``edec_eco`` are the 900 MHz levels of releases 1.0 and 1.1
without release 1.2's function.

The metal-only ECO
------------------

Release 1.4 adds two levels at the 1 GHz grade's limits, in the same slot.
``edec_spare`` (``build/edec_spare/``) is the 1 GHz grade built again with 82
groups of spare cells in its base. It has release 1.2's function. ``edec_metal``
(``build/edec_metal/``) is ``edec_spare`` with the error mask fix (DR-15 of
the design review) wired from those spares by a metal-only ECO. It shares
``edec_spare``'s base masks: every cell, fill and tap stands where the base
has it, and only M1 to M5 and V1 to V4 differ (the GDS comparison by layer,
and sign-off's frozen check with ``base_layers`` and the masks from M6 up).
A chip that has committed ``edec_spare``'s base layers can therefore take
``edec_metal`` by new metal and via masks alone.

``edec_spare``'s LEF abstract is the same file as ``edec_1g``'s.
``edec_metal``'s holds the same lines, with the VDD and VSS pins written
first, because its database is read from the spliced DEF. Power and IR drop
are 135.96 mW for the workload at TT and 1 GHz and 1.82% with the same bumps,
for both levels. Nothing else changes for the chip against ``edec_1g``.

``edec_1g`` and ``edec_spare`` are 1 GHz levels without the fix, and
``edec_spare`` is ``edec_metal``'s base. The error mask fault DR-15 is carried
by ``edec``, ``edec_eco``, ``edec_eco2``, ``edec_1g`` and ``edec_spare``: on
those a bad or refused packet directly followed by a configuration that
changes ``error_mask`` is judged by the new mask about five times in six.

Revision B
----------

Release 1.5 adds ``edec_rev_b`` (``build/edec_rev_b/``), revision B of the
1 GHz base. It is built afresh from the fixed RTL (release 1.2's function with
the error mask fix), so it is free of DR-15, and it keeps ``edec_spare``'s
spare groups for later metal-only ECOs. Its pins, their order and the outline
are ``edec_metal``'s (sign-off's frozen check), so it drops into the same
slot. What differs for the chip is in the layout: hold is held at +6 ps or
more at every corner and mode in sign-off, which leaves the 4 to 6 ps that
flat timing of the chip loses inside a copy, and no M1 to M4 shape of the
block stands within the keep-out halo (see `Keep-out`_). Its base masks are
its own.

Revision C
----------

Release 1.6 adds ``edec_rev_c`` (``build/edec_rev_c/``), revision C of the
1 GHz base. It is built as ``edec_rev_b`` is, with the same spare groups,
keep-out halo and hold goal, and drops into the same slot (sign-off's frozen
check against ``edec_metal``'s ports, pins, order and outline). It differs in
two ways. Its constraints time the SRAMs' clock-to-output and setup 1.6 times
their typical view at every corner, where the earlier levels allow 10%, so
the block keeps its setup if the memories turn out as slow at SS as the
kit's SRAM-threshold flop is (the plan, section "Memory derate of revision
C"). And the lane's underrun check no longer sums the code length and the
extra-bit count from the symbol memory's read data, so the lane's function
at the ports, its token loop and every cycle count are unchanged while the
memory paths are shorter. Its memory clocks differ too: the symbol memories
are clocked about 25 ps ahead of their lanes' registers instead of 40, and
the descriptor memories about 100 ps instead of 90 (66 to 102 ps as built).
Its clock table at SS, TT and FF is in the `clock and memory tables of the
handed databases <integration_budgets.rst>`__.

``edec_rev_b`` is superseded by ``edec_rev_c``. It stays buildable and
signed off at its own limits, but at the 1.6 derate its symbol memory's read
data misses by 67.9 ps, so a new chip should not take it.

Revision C at 900 MHz
---------------------

Release 1.7 signs ``edec_rev_c``'s database off at the 900 MHz grade as well,
as level ``edec_rev_c_900`` (``make edec-rev-c-900-checks``). It is the same
GDS, netlist, LEF abstract and timing views as ``edec_rev_c``, with nothing
built for it, so a chip with new masks takes one database for this block at
either grade and sorts its parts by speed. Its ports, pins, their order and
the outline are also ``edec_eco2``'s (sign-off's frozen check against that
database), so it drops into the 900 MHz slot. Hold, cells and the layout are
revision C's, with the error mask fix and the hold goal of +6 ps at every
corner. Its clock and memory tables at 1111 ps are in the `clock and memory
tables of the handed databases <integration_budgets.rst>`__. Power for the
workload at TT and 900 MHz is 128.24 mW, 1.25 mW a copy (2.50 mW a chip)
above ``edec_eco2``'s 126.99 mW, mostly in the clock tree that the 1 GHz
build took, and the static drop with the same bumps is 2.38% on VDD and
2.18% on VSS (``runs/port_mends.rst``).

The Liberty views, LEF and SPEF of ``build/edec_rev_c/views/`` serve both
grades, because the views hold the block's arcs and not its clock. The views that a chip
takes are these (see `Which database to take`_). The chip
times the block with these constraints at each grade:

========================================= =========== ===========
Constraint at the block's ports           900 MHz     1 GHz
========================================= =========== ===========
``core_clk`` period                       1111 ps     1000 ps
``fab_clk`` period                        1250 ps     1250 ps
bitstream ports (``bs_*``), in and out    560 ps      560 ps
token ports (``tok*``), in and out        390 ps      390 ps
scan ports on ``core_clk``                444.4 ps    400 ps
scan port on ``fab_clk`` (chain 15)       500 ps      500 ps
resets and clock crossings, at most       1111 ps     1000 ps
========================================= =========== ===========

The budgets count from the mean clock arrival at the block's registers, as
in `Clocks and port budgets`_, and the block's insertion delays are the same
at both grades.

Which database to take
----------------------

Revision C carries four mends of the function at the ports (the plan,
section "Port mends of revision C"). A fabric reset that reaches a lane in
the cycle its group ends still aborts the groups behind it, a core reset
reaches ``bs_ready`` and ``bs_room`` only at ``fab_clk`` edges, a credit
beyond 8 is ignored also when a token starts at its edge, and a simple
code's repeat is reported only after every symbol's alphabet check. Every
other level keeps these four faults (DR-35 to DR-38 of the design review),
and ``edec_eco2`` also keeps DR-15. The mends need new base layers, because
the core reset's register and the builder's repeat flag are new flops and
``edec_eco2`` has no spare cells, and no metal-only ECO of them was made on
``edec_spare``'s spare groups. So every chip takes revision C, with new
masks:

============ ====================================================
Chip         Database
============ ====================================================
900 MHz      ``edec_rev_c``, signed off as ``edec_rev_c_900``
1 GHz        ``edec_rev_c``
============ ====================================================

Its ports, pins, their order and the outline are ``edec_eco2``'s and
``edec_metal``'s (sign-off's frozen checks), so it drops into either slot
without a change of the chip's floorplan. A DMA that restarts its stream
after a core reset must wait until ``bs_ready`` has been low (the interface
specification, Resets).

Copies and placement
--------------------

The plan says only that the chip carries two copies, and neither the plan nor
the interface specification fixes their orientation or position. Nothing is
shared between the copies inside the block. Each copy has its own clock,
reset, bitstream, token and scan pins, so each copy's resets follow the
interface specification's Resets section on their own, and each copy's clock
pins must meet the insertion delay in `Clocks and port budgets`_ even where
both copies are fed from one chip clock.

The tables in this note are for a copy placed in R0. A copy mirrored about
the y axis (MY) keeps the DMA on the north edge but has lane 0 at the east
and its keep-out in the northwest corner. A copy mirrored about the x
axis (MX) turns the token streams to the north. Whatever the orientation, the
copy's lower left corner must put its signal pins on the top's routing tracks:

.. include:: integration_pins.rst
   :start-after: .. begin tracks
   :end-before: .. end tracks

The static IR figures below hold only for a copy whose bumps fall where the
analysis put them, relative to the copy's origin, and the keep-out travels
with each copy.

``make views-check`` (``scripts/views_check.tcl``) reads the views with two
instances of the block in a small top, as the chip will, and holds every
Liberty arc against the block's own timing. It passed at SS, TT and FF on both
levels of this layout (the run record *Hand-off views in a two-copy top*).
Every clocked arc agrees with the block to within 1.0 ps, and both copies
time alike. The same record explains three differences that a chip top should
know about. The reset arcs include the synchronizer's clock latency, which the
block's reset exception ignores. The clock-to-output arcs carry no derate, so
the top must keep the 5% derate on the copies. A top with ideal clocks sees up
to 56 ps more input margin on ``core_clk`` than the block was closed against,
because the budgets count from the mean clock arrival at the block's registers
(`Clocks and port budgets`_).

Pins
----

The pins lie on M5 on the north and south edges and on M4 on the west and
east edges, each on a track. The edges follow the plan's Floorplan section.
The bitstream and fabric pins sit on the north edge west of the keep-out, and
each token stream's pins sit on the south edge under its own lane, lane 0 at
the west. ``core_*``, ``scan_en`` and ``scan_in`` are on the west edge, and
``scan_out`` is on the east edge below the keep-out. The pin placer chose the
order within an edge and kept each token stream's pins together.

.. include:: integration_pins.rst
   :start-after: .. begin outline
   :end-before: .. end outline

.. include:: integration_pins.rst
   :start-after: .. begin south
   :end-before: .. end south

.. include:: integration_pins.rst
   :start-after: .. begin north
   :end-before: .. end north

.. include:: integration_pins.rst
   :start-after: .. begin west
   :end-before: .. end west

.. include:: integration_pins.rst
   :start-after: .. begin east
   :end-before: .. end east

The supply pins are the M9 straps of the grid, and the chip's bumps land on
them:

.. include:: integration_pins.rst
   :start-after: .. begin supply
   :end-before: .. end supply

``scripts/pin_table.py`` writes these tables from the final DEF, the scan
chain list and the clock report, and ``make pin-table`` runs it on
``build/edec/``. It reads the port list of the RTL top and stops with an
error when the DEF is missing or has no ``PINS`` section, when a line inside
``PINS`` cannot be read, when a pin lies on no die edge, when an edge's pins
differ from the ports that the plan puts there, when a token stream leaves
its lane's order, or when a pin is off its track, and it then leaves the old
tables in place. It also reads ``clock_report.log``, so ``make clock-report``
must have run on the same layout. Run both again after every change of the
layout.

Clocks and port budgets
-----------------------

Every functional port is registered right behind its pin (the plan's Clocks
and resets section). The budgets are those of ``constraints/edec_func.sdc``,
applied to the ports by ``constraints/edec_ports.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 44 12 24 20

   * - Ports
     - Clock
     - Budget outside the block
     - Left inside
   * - ``bs_valid``, ``bs_data`` in, ``bs_ready``, ``bs_room`` out
     - fab_clk
     - 560 ps
     - 650 ps
   * - ``tokN_credit`` in, ``tokN_valid``, ``tokN_value``, ``tokN_ctx`` out
     - core_clk
     - 390 ps
     - 686 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en``
     - core_clk
     - 40% of the period, 444 ps
     -
   * - ``scan_in[15]``, ``scan_out[15]``, ``scan_en``
     - fab_clk
     - 40% of the period, 500 ps
     -
   * - ``core_rst_n``, ``fab_rst_n``
     - none
     - bounded by 1,111 ps, no hold check
     -

The minimum input and output delays are 0 ps, every input is driven by
BUFx2_ASAP7_75t_L and every output sees 3 fF. The inside figure is the
period less the budget and the setup uncertainty (35 ps on ``core_clk``, 40 ps
on ``fab_clk``). The resets are asserted asynchronously and released through
the block's own synchronizers, so they are bounded by
``set_max_delay -ignore_clock_latency`` of one core period and have no hold
check.

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin (``at_mean_arrival`` in ``constraints/edec_ports.sdc``). A
top register that talks to a copy therefore has the whole budget only when
its clock arrives together with the copy's registers, so the chip's clock tree
must reach each copy's clock pins earlier than its own registers by the
copy's insertion delay. The block's port registers sit close to the mean,
within the larger of 5% of the period and 30 ps (55.6 ps on ``core_clk`` and
62.5 ps on ``fab_clk``, the limit of ``scripts/clock_report.tcl``).
``make clock-report`` gives, on the baseline database with each corner's
view SPEF:

.. include:: integration_pins.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

Inside a copy the memories are clocked ahead of their lanes' registers by
about 70 ps at SS (the plan's Clocks and resets section). The memories'
buffers load each lane's gated clock, so at SS the lanes' registers arrive
on average 18 to 40 ps after those of the table builder, packet unit and
output unit, and the core clock's registers spread over about 60 ps (the
table below). No port arc passes through a memory, and the port registers
stay within the limit above, so the chip sees neither.

That table is the baseline's, ``edec``. Each handed database has trees of its
own, and the clock report has been run on each of them with its own view
SPEF and the updated kit's Liberty. On ``edec_eco2`` the ``core_clk``
registers arrive on average at 266.0, 200.4 and 164.1 ps at SS, TT and FF,
against 261.4, 197.0 and 161.4 ps on ``edec``, and on ``edec_metal`` at
270.1, 201.9 and 164.4 ps. The `clock and memory tables of the handed
databases <integration_budgets.rst>`__ give each database's insertion delay
and skew at every corner, with the range at its memories, and are written
from the databases by ``make handoff-tables`` and ``make
integration-budgets``. Each database's Liberty views carry the same
insertion delay as clock tree paths of ``core_clk`` and ``fab_clk``.

Power and IR drop
-----------------

The SRAM macros have no characterized power, so the sign-off configuration
adds 3 mW to each of the 20 (``[power] macro_mw`` for ``fakeram7_64x256``
and ``fakeram_256x64`` in ``signoff/edec.limits.toml`` and
``signoff/edec_eco.limits.toml``). The sign-off command adds it to what the
memory models' Liberty tables give, about 2.6 mW a memory in the workload
run, so each memory counts about 5.6 mW, more than the specification's 3 mW.
That assumption enters the sign-off
command's power analysis of the workload bench run (``[power] workload`` in
``signoff/edec.toml``) and the static IR drop analysis that follows from it.
The macros also have only a typical timing view, which every corner uses
with a derate of 10% instead of 5% (``constraints/edec_clocks.sdc``). These
figures are therefore estimates:

* the block's power, of which the memories take 111 mW (60 mW added, 51 mW
  from their models' tables) and the logic 16 mW;
* the static IR drop on both rails;
* every timing path that starts or ends at a memory, inside the block. No port
  arc passes through a memory.

The memory budget in the `clock and memory tables of the handed databases
<integration_budgets.rst>`__ shows how far a real SS memory may stray from the
typical view on each database. On ``edec_eco2`` every memory's read data still
meets a clock-to-output of 342.3 ps at SS and every input a setup of 155.2 ps,
so the memories can be about 40% slower than timed, and with the memories
scaled like the cells its worst memory path keeps +30.4 ps. On ``edec_metal``
the symbol and history memories' read data leave 57.1 ps, which is the block's
worst path, and with the memories scaled by the cells' SS-to-TT ratio of 1.41
in place of the 10% derate that path misses by 10.9 ps. On ``edec_rev_b`` the
same read data leave 41.1 ps, and at the cells' ratio of 1.416 the path
misses by 27.8 ps. At revision C's derate of 1.6, the worst memory path
misses by 13.1 ps on ``edec_eco2`` (its descriptor memories' read data into
the symbol memory's address), by 51.9 ps on ``edec_metal`` and by 67.9 ps on
``edec_rev_b``, and keeps +36.6 ps on ``edec_rev_c``, whose constraints set
that derate. A chip
that takes any 1 GHz database should have its memory paths timed again once
the memories have a real SS view.

The IR analysis is judged at TT (0.7 V). It feeds each rail from bumps on a
50 um pitch, in the block's coordinates VDD at (25 + 50 i, 25 + 50 j) um and
VSS at (50 + 50 i, 25 + 50 j) um, as the plan's Power grid section places
them. Each bump is a 16 um pad on the nearest M9 strap of its net and feeds
that strap at points 1.6 um apart along the 16 um. Bumps over the keep-out
are left out. ``scripts/feed_points.py`` writes these feed points from the
routed DEF into the ``[power] sources`` tables of ``signoff/edec.toml`` and
``signoff/edec_eco.toml``, which hold 23 VDD bumps (253 points) and 19 VSS
bumps (209 points). The feed points are ideal sources, so the drop below is
the block's own, from its M9 straps under the bumps down to the cells, and
leaves out the bumps, the package and the chip's metal above the straps.
A copy placed so that the chip's bumps fall elsewhere on its straps needs the
analysis again with those feed points.

The specification allows 3% static drop per rail, 21.0 mV at 0.7 V, for the
whole path from the bump to the cells (``ir_drop_pct`` in the sign-off
limits). That 3% is the block's own budget, as the chip's hand-off sheet
gives it. The block is flat, with no budget split among its units, so the
drop of the whole block from its M9 straps down to the cells is what it takes
of the 3%, and the rest is left for what the analysis leaves out: the bumps,
the package and the chip's metal above the straps. For the handed databases,
from release 1.4's sign-off runs:

====== ============== ============== ============== ==============
Rail   ``edec_eco2``  Left for the   ``edec_metal`` Left for the
       block          chip           block          chip
====== ============== ============== ============== ==============
VDD    1.71%, 12.0 mV 1.29%, 9.0 mV  1.49%, 10.5 mV 1.51%, 10.5 mV
VSS    1.85%, 12.9 mV 1.15%, 8.1 mV  1.82%, 12.7 mV 1.18%, 8.3 mV
====== ============== ============== ============== ==============

The baseline ``edec`` and the kit update's ECO dropped 1.70% and 1.71% on
VDD and 1.84% and 1.85% on VSS in the recorded sign-off runs on the release
1.1 layout. Both rails' worst drop there is at lane 0's memory clock buffers
(``clkbuf_u_lane0_u_sym`` on VDD, ``clkbuf_u_lane0_u_hist0`` on VSS), which
stand together beside that lane's clock gate. The same runs give 126.8 mW for
the baseline and 127.0 mW for the ECO at TT in the workload run (the
sign-off command's ``power_mw``), so two copies of the baseline draw about
254 mW in that workload, 120 mW of it assumed memory power.

The fill places decoupling cells (DECAPx1 to DECAPx10) ahead of the plain
fillers. ``make decap-report`` (``scripts/decap_capacitance.py``) estimates
them at about 334.0 pF between the rails of a copy, from the fins in the
kit's cell netlist and the input capacitance of the inverter. Their leakage
is not in the Liberty files, so the power figures above leave it out.

Keep-out
--------

Each copy has a keep-out in the die's northeast corner, a fifth of its width
by a quarter of its height rounded out to the site and row grid. The plan's
Floorplan section gives it as 57.132 x 48.060 um from (228.420, 143.100) to
the corner, and the DEF's blockages agree:

.. include:: integration_pins.rst
   :start-after: .. begin keepout
   :end-before: .. end keepout

The keep-out holds no rows, cells or macros, a routing blockage covers M1 to
M4 in it, and the grid script removes every grid via inside it and stops the
M5 to M7 straps at its edges. ``make check-final`` checks that it contains no
row, instance, M1 to M4 wire or grid via, and that the routing blockage is
in place. The blockage stops at M4, so the router crosses the keep-out with
the block's own signals on M5 to M7, and the M8 and M9 mesh runs across it
without vias, as the tables above show. The top can therefore use the
keep-out for its own cells and for wires on M1 to M4, and it must treat M5
to M9 there as taken by the block.

On every level up to ``edec_metal`` the rows end exactly at the keep-out's
west edge, and the VSS rail at y = 143.100 um ends 0.018 um short of its
corner. The router's check of the whole layout (``scripts/check_drc.tcl``)
reports that as one M2 end-of-line marker on ``edec``, ``edec_eco``,
``edec_eco2``, ``edec_1g``, ``edec_spare`` and ``edec_metal``
(``runs/keepout_halo.rst``), and a monitor's M2 wire placed against that edge
would break the same rule. A chip that takes one of these levels must keep
its own M1 to M4 shapes 0.072 um (M4's wide-wire spacing) from the keep-out's
west and south edges. ``edec_rev_b`` keeps that halo itself: its rows, rails,
grid vias and cells end 0.108 um west of the keep-out and 0.270 um south of it
(two sites and one row), routing obstructions on M1 to M4 keep its wires
0.072 um from it, and the monitor may use the keep-out up to its edge. The floorplan check's halo item holds that, and the
router's check of ``edec_rev_b``'s whole layout finds no marker.

The LEF abstract shows the same. ``flow/abstract.tcl`` obstructs every layer
over the whole outline and then cuts the obstructions on M1 to M4 and on the
threshold layers (LVTN, LVTP, SLVTN and SLVTP) back to the die less the
keep-out. The abstract obstructs no via layer, so V1 to V3 are open there
too. A top that reads the abstract can therefore place the monitor in the
keep-out and route its M1 to M4 wiring there. M5 to M9 stay obstructed over
the whole outline, keep-out included, because the block's signals on M5 to M7
and the mesh take them.

Scan
----

Each copy has 16 scan chains. Chains 0 to 14 run on ``core_clk`` and chain 15
on ``fab_clk``. There is no test mode port. ``scan_en`` alone switches every
scan flop and every clock gate (on its SE pin) to shift, and functional mode
holds it at 0.

===================== ===== ================================================
Port                  Dir   Meaning
===================== ===== ================================================
``scan_en``           in    shift enable for both clocks, 0 in functional mode
``scan_in[14:0]``     in    inputs of chains 0 to 14, ``core_clk``
``scan_in[15]``       in    input of chain 15, ``fab_clk``
``scan_out[14:0]``    out   outputs of chains 0 to 14, ``core_clk``
``scan_out[15]``      out   output of chain 15, ``fab_clk``
===================== ===== ================================================

In shift, ``scan_en`` is high and both clocks run at 10 ns from the tester
(the plan's Test section). Each chain moves one bit per rising edge of its
clock. The scan flop (SDFH) has only a QN output, so every flop inverts, and a
chain of odd length returns its input inverted at ``scan_out``. The chains
are first stitched by location after global placement and then stitched again
by clock leaf once the clock trees stand (the plan's Test section), with the
same ports and lengths. The lengths come from the restitched chain list,
``build/edec/restitch_chains.txt``:

.. include:: integration_pins.rst
   :start-after: .. begin chains
   :end-before: .. end chains

The shift simulation (``make scan-sim``, ``tb/edec_scan_tb.sv``) runs this on
the routed netlist. It keeps both resets released, drives both clocks at
10 ns with ``fab_clk`` a quarter period behind ``core_clk``, offers each chain
a random 256-bit pattern on the falling edges and checks every bit at
``scan_out`` after as many edges as the chain has flops. ``make signoff`` runs
it on the final netlists of both levels with the restitched chain list. The sign-off command times shift mode (``constraints/edec_shift.sdc``)
at 10 ns with ``scan_en`` at 1 and every port at 40% of the period.
