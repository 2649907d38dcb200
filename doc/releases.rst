Releases
========

The block was first hardened flat on ASAP7 at 900 MHz (SS, 0.63 V, 100 C),
with 20 SRAM macros and 51,885 cells after synthesis (60,611 placed cells with
the clock trees and repair buffers). After the baseline was signed off, a late
kit update withdrew some cells and raised wire capacitance, and the block was
re-closed by a scripted ECO at the new RC (level ``edec_eco``). Release 1.2
then changed the block's function on that database by a patch and a
functional ECO (level ``edec_eco2``): a barrier that finds groups open cuts
them instead of waiting for ever. Release 1.3 adds a 1 GHz grade of the same
block (level ``edec_1g``), built afresh from release 1.2's RTL on the updated
kit with the same die, pins and keep-out. The chip carries two copies and
took the ``edec_eco2`` database at 900 MHz or the ``edec_1g`` database at
1 GHz. Release 1.4 adds a base with spare cells at 1 GHz (``edec_spare``) and
a metal-only ECO on it (``edec_metal``), which fixes the error mask fault and
was the database that the chip took at 1 GHz. Release 1.5 adds
revision B of that base (``edec_rev_b``), built afresh from the fixed RTL
with hold held at +6 ps on the routed extraction and a halo around the
keep-out, for a chip that makes new masks. Releases 1.6 and 1.7 add
revision C at 1 GHz and 900 MHz, and release 1.8 lays it out again with
four mends of the function at the ports, so every chip now takes
``edec_rev_c``.

========================= ======= ========== ================================
Level                     Release Core clock Built by
========================= ======= ========== ================================
``edec``                  1.0     900 MHz    ``make gds views``
``edec_eco``              1.0     900 MHz    ``make eco``
``edec_eco2``             1.2     900 MHz    ``make eco2``
``edec_1g``               1.3     1 GHz      ``make edec-1g``
``edec_spare``            1.4     1 GHz      ``make edec-spare``
``edec_metal``            1.4     1 GHz      ``make edec-metal``
``edec_rev_b``            1.5     1 GHz      ``make edec-rev-b``
========================= ======= ========== ================================

Each release is rebuilt from a clean checkout of its commit, with the tools
that the README lists installed, by one command that builds its levels and
holds them to the release bars::

    make signoff SIGNOFF_FLAGS=--release

At the commits of releases 1.0 to 1.8 the build folder must exist before
that command (``mkdir build``), because their kit update rule writes its log
into it before any rule makes it. From commit 7d722d1 on, the rule makes it.

.. image:: ../runs/edec_layout.png
   :width: 480

The picture above is the baseline's placement (``runs/edec_layout.png``,
``make picture``). It shows the placed cells by unit, the placement regions
that hold each lane in its column and the table builder and packet unit in
the north band, the SRAMs, the keep-out in the northeast corner and the pin
edges. ``runs/edec_eco2_layout.png`` marks the cells that the functional ECO
added (``make picture-eco2``), and ``runs/edec_1g_layout.png`` shows the
1 GHz grade (``make edec-1g-picture``).

Figures of release 1.3's release run
------------------------------------

Release 1.3 is commit 3c1e55e. One ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of that commit rebuilt the four levels in 114.5 minutes,
gave SIGNOFF PASS for ``edec``, ``edec_eco``, ``edec_eco2`` and ``edec_1g``
at the release bars, and then passed every own check
(``runs/release_1_3.rst``). Every figure below comes from that run. ``edec``,
``edec_eco`` and ``edec_eco2`` gave exactly release 1.2's figures, and their
synthesized netlists and final DEFs are byte-identical to a build of release
1.2's flow. Rows without a release are the baseline's targets.

========================================= ============================ =========================================== =======
Target                                    Specification                Measured                                    State
========================================= ============================ =========================================== =======
throughput, four lanes                    at least 0.8 tokens a cycle  0.965 (bench run ``workload``), all levels  met
token loop                                at most 5 cycles a token     4 (bench run ``loop``), all levels          met
setup, both modes, SS to FF, routed       no violation                 worst +109.5 ps (func, SS)                  met
hold, both modes, SS to FF, routed        no violation                 worst +8.5 ps (FF, a scan link)             met
bitstream port budgets (fab_clk)          560 ps in and out            sign-off sdc and slack pass                 met
token port budgets (core_clk)             390 ps in and out            sign-off sdc and slack pass                 met
skew at the port registers                55.6 ps and 62.5 ps          27.3 ps and 1.9 ps from the mean (SS)       met
outline                                   3:2 at 54% utilization       283.392 x 189.000 um core, 54.0%            met
die area                                  at most 54,586.2 um2         54,586.1 um2                                met
keep-out                                  no cells, M1-M4 or vias      empty, 6.4 um clearance                     met
SLVT share                                at most 32% of cells         1.4% of the placed cells                    met
banned kit-update cells                   none                         0 at every stage                            met
static IR drop at TT                      at most 3% per rail          1.70% VDD, 1.84% VSS (estimate)             met
DRC and LVS                               clean                        drc and lvs pass (drc on a window sample)   met
ECO: setup and hold at the new RC         no violation                 +103.4 ps (func, SS), +9.7 ps (FF)          met
ECO: banned instances                     none                         0                                           met
ECO: SRAMs, pins and keep-out             unchanged                    unchanged (``make check-eco``)              met
ECO: changed standard-cell instances      at most 8%                   35 of 60,611 (0.06%)                        met
ECO: sign-off                             same targets at the new RC   SIGNOFF PASS ``edec_eco``                   met
release 1.2: sign-off                     same targets at the new RC   SIGNOFF PASS ``edec_eco2``                  met
release 1.2: setup and hold               no violation                 +18.1 ps (func, SS), +9.8 ps (FF)           met
release 1.2: IR drop at TT                at most 3% per rail          1.71% VDD, 1.85% VSS (estimate)             met
release 1.2: changed instances            at most 1%                   531 added of 60,611 (0.88%), none removed,  met
                                                                       resized or moved (``make check-eco2``)
release 1.2: banned instances, SRAMs,     none; unchanged              0; unchanged (``make check-eco2``)          met
pins, outline, keep-out
release 1.2: scan and reset simulation    pass on the ECO netlist      16 chains shifted; reset passes             met
release 1.2: cut run                      12 cases                     12 pass (patched RTL)                       met
release 1.3: sign-off at 1.0 ns           every target, core at 1 GHz  SIGNOFF PASS ``edec_1g``                    met
release 1.3: setup and hold               no violation                 +74.3 ps (func, SS), +9.6 ps (FF)           met
release 1.3: throughput at 1 GHz          at least 0.8 tokens a cycle  0.965 (965 Mtokens/s), runs at 1.0 ns       met
release 1.3: die, pins, order, keep-out   as ``edec_eco2``             frozen check passes; same LEF abstract      met
release 1.3: die area                     at most 54,586.2 um2         54,586.1 um2, 55.6% utilization             met
release 1.3: SLVT share                   at most 32% of cells         10.6% of the placed cells                   met
release 1.3: skew at the port registers   50.0 ps and 62.5 ps          10.7 ps (sign-off's figure)                 met
release 1.3: IR drop at TT                at most 3% per rail          1.49% VDD, 1.81% VSS (estimate)             met
release 1.3: banned cells, constant cells none                         0 banned, 0 with a constant output          met
release 1.3: scan and reset simulation    pass on the final netlist    16 chains shifted; reset passes             met
========================================= ============================ =========================================== =======

IR drop, power and every path through the SRAMs are estimates, because the
macros have only a typical timing view and no characterized power. The
sign-off configuration adds 3 mW to each memory, as the specification says,
on top of what the memory models' tables give. The clock trees at typical
have an insertion delay of 197 ps and a skew of 41 ps on ``core_clk``, and
78 ps and 4 ps on ``fab_clk`` (``make clock-report``). The fill holds 71,335
decoupling cells, about 334 pF by estimate (``make decap-report``).

The README's table takes ``edec_eco2``'s fast threshold share (1.6%, the
flow's figure) from the before-and-after table of ``runs/release_1_3.rst``,
which read ``edec_eco2``'s figures on release 1.2's clean release run or on a
build of release 1.2's flow with the same final DEF. Its port-register skew
for ``edec_eco2`` is the baseline's row above.

Release 1.8
-----------

Release 1.8 (record ``runs/release_1_8.rst``) lays revision C out again from
its RTL with four mends of the function at the ports, and signs that one
database off at both grades as ``edec_rev_c`` and ``edec_rev_c_900``
(``runs/port_mends.rst``). No level is added, and no other level's sources,
settings or constraints change:

* The lane takes a fabric abort from the pulse or its own flush flag, so a
  pulse in the cycle in which a group ends still aborts the groups behind it
  (DR-35).
* A core reset reaches ``bs_ready`` and ``bs_room`` through a ``fab_clk``
  register, so they change only at edges, and every word taken before the
  block rises is dropped (DR-36). The locked base bench lets off the first
  three ``fab_clk`` edges.
* A stream counts a credit only while its receiver holds a token (DR-37).
* A simple code's repeats fail after its last symbol, before the
  tree-select bit, and the model follows (DR-38).

Directed benches fail every case without the mends and pass it with them,
and CI runs them. CI also holds ``edec_metal``'s and ``edec_rev_c_900``'s
constraints to their limits by early sign-off. The interface specification
states the barrier's end-marker rule as the design keeps it (DR-40), the
order of status words, a complex code's over-used space, the build time,
what a credit beyond 8 is and what a fabric reset drops.

``edec_eco2`` and ``edec_metal`` are no longer offered, because the mends
need new base layers (DR-39). Every chip takes ``edec_rev_c``.

Closed with release 1.8: DR-35 to DR-40; revision C's new layout with its
sign-off at both grades; the directed benches and their runs before the
mends; early sign-off of every level in CI.

Open with release 1.8:

* Revision C's IR drop rose to 2.62% on VDD at 1 GHz, at a spot where 11
  memory clock feed buffers stand beside one tree buffer.
* The locked bench's ``core_reset`` run offers a header at the release of
  a one-cycle core pulse, which the interface specification no longer
  allows, and passes at the bench's clock phases only.
* ``underrun_held`` has still never been seen to fire, the memory figures
  and power stay estimates, and the other levels keep the four faults.

Release 1.7
-----------

Release 1.7 (record ``runs/release_1_7.rst``) signs revision C's database
off at the 900 MHz grade as level ``edec_rev_c_900``, so a chip with new
masks takes one GDS for this block at either grade and ``edec_eco2`` stays
only for committed masks. Nothing is built for the level, and no source,
setting, constraint or database of ``edec_rev_c`` changes:

* Its functional SDC is revision C's with ``core_period`` at 1111 ps,
  sourcing the same budget, clock, memory and port files. The scan port
  budgets on ``core_clk`` and the reset and crossing bounds follow the
  period, while the bitstream and token budgets, ``fab_clk`` and the 1.6
  memory derate stay (the plan, section "Constraints at 900 MHz").
* Its design description gives ``core_clk`` 1.111 ns and forces no period
  into the bench, so revision C's RTL and bench run at the 900 MHz ratio of
  core to fabric clock for the first time (DR-32), and its settings time
  the clock and memory tables at 900 MHz into a folder of its own (DR-33).
* Its ports, pins, order and outline are frozen against ``edec_eco2``'s
  final database.

The release run builds the baseline with its ECOs and the 1 GHz levels in
two chains side by side, and starts sign-off and the checks only once every
build has ended (DR-34). Release 1.2's cut bench runner now fails a case
name that the bench does not know, and ``edec_rev_b``'s netlist mask cases
take the cell models of its own build.

Power at 900 MHz is 128.31 mW, 1.32 mW a block and 2.64 mW a chip above
``edec_eco2``'s 126.99 mW. The memories give the same 111.30 mW on both.
Of the difference, 1.03 mW is the clock tree and 0.29 mW the registers
and logic, and leakage across them rises by 0.09 mW
(``runs/release_1_7.rst``).

Closed with release 1.7: DR-32 to DR-34; the level with its sign-off at
the 900 MHz limits and the +6 ps hold goal; its bench at 900 MHz; its clock
and memory tables; the release run's parallel builds, byte-identical to a
serial build; the cut bench's case-name check; the mask cases of
``edec_rev_b`` built alone.

Open with release 1.7:

* ``underrun_held`` has still never been seen to fire. Its fault test
  (``make rev-c-held-test``) fails on five faulty copies of the moved
  check and is a listed miss outside the checks (``tb/README.rst``).
* The memory figures and power stay estimates, and ``edec_eco2`` still
  misses by 13.1 ps at the 1.6 derate and keeps DR-15.
* The release run took 167 minutes against release 1.6's 128. The builds
  phase fell from 16.8 to 11.4 minutes, but the ninth sign-off run takes 18
  minutes, and the checks still run one level at a time with most cores
  idle (``runs/release_1_7.rst``).

Release 1.6
-----------

Release 1.6 (record ``runs/release_1_6.rst``) adds revision C of the 1 GHz
base, level ``edec_rev_c``, built as ``edec_rev_b`` is and timed with the
SRAMs' clock-to-output and setup 1.6 times their typical view at every
corner (the plan, section "Memory derate of revision C"). At that derate
revision B's symbol memory misses by 67.9 ps. Revision C closes it at the
cause:

* The lane's underrun check no longer sums the code length and the
  extra-bit count from the symbol memory's read data. The code length's part
  and the room it leaves are registered in SYMBOL, the registered extra-bit
  count is compared in VALUE, and a token's consumed bits are summed there
  (``eco/rev_c/rtl.patch``). The function at the ports, the four-cycle token
  loop and every cycle count of the benches are unchanged.
* The symbol memories are clocked 25 ps ahead of their lanes' registers
  instead of 40, and the descriptor memories 100 ps instead of 90
  (``runs/revision_c_closure.rst``).
* Synthesis keeps the 1 GHz grade's constraints, because it cannot see the
  memories' clock advances, and layout repairs to the 1.6 derate.
* Two assertions in the lane compare the moved check with the released rule
  in every VALUE cycle, and the bench patch adds an overflow case to the cut
  run (DR-30, DR-31).

Every released level keeps its sources, settings and constraints, and the
new flow settings (``synth_sdc`` and revision C's constraint files) are off
for them.

Closed with release 1.6: DR-29 to DR-31; the level with its sign-off at the
revision C limits and its own constraints, its own checks and hand-off
views; every handed database's memory slack at the 1.6 derate
(``doc/integration_budgets.rst``).

Open with release 1.6:

* The memory figures stay estimates, and the derate does not cover the
  SRAM-threshold flop's table corners (up to 1.648).
* ``edec_metal`` misses by 51.9 ps at the 1.6 derate and keeps its +2.6 ps
  of hold at TT; ``edec_rev_b``, now superseded, misses by 67.9 ps.
* The assertions and the benches stand in for a proof of revision C's lane
  against the fixed RTL, which the combinational proof cannot give for a
  sequential change.

Release 1.5
-----------

Release 1.5 (commit ec8d18e, record ``runs/release_1_5.rst``) builds the
1 GHz base again as revision B, level ``edec_rev_b``, from the fixed RTL, so
it carries no DR-15, with ``edec_spare``'s spare groups and ``edec_metal``'s
ports, pins, pin order and outline (sign-off's frozen check). Its settings
(``flow/edec_rev_b.tcl``) turn on four flow steps that are off for every
released level, whose netlists and final DEFs stay byte-identical:

* Repair, routing and fill time hold at TT as well as FF. Placement and the
  clock trees keep slow and fast, because with TT loaded the tree builder
  made ``core_clk``'s tree 16 to 18 ps longer and the scan enable's bound
  missed.
* After detailed routing a pass times hold at TT and FF on a fresh
  extraction and, below +6 ps, repairs it, routes only the new and split nets
  with every other net held, and repeats for at most three rounds; it stops
  the flow if hold stays below the bar or the router leaves a violation
  (``runs/routed_hold_pass.rst``).
* The port nets are estimated at the capacitance per um that extraction
  finds at the die edge, and placement repairs hold to 10 ps in place of
  15 ps (``runs/hold_margin_rev_b.rst``).
* Rows, rails, grid vias and cells end a halo of 0.108 um west and 0.270 um
  south of the keep-out, derived from M4's 0.072 um spacing, and routing
  keeps 0.072 um from it (the plan, Release 1.5; ``runs/keepout_halo.rst``).

Closed with release 1.5: DR-21 to DR-28 of the design review, each with the
step or check that covers it; the level with its sign-off at the revision B
limits (hold at least +6 ps), its own checks and hand-off views; every handed
database's clock table and memory budget (``doc/integration_budgets.rst``);
the keep-out marker listed on the released levels with the spacing the chip
keeps there; and the spare check's list of spare flops alone on their leaf.

Open with release 1.5:

* Setup on ``edec_rev_b`` is +41.3 ps against ``edec_metal``'s +57.1 ps on
  the same path class (a symbol memory into ``token_underrun``). The plan
  expected it near +57 ps.
* The released build needed no round of the routed pass, so its repair is
  shown on earlier builds only.
* The equivalence checker gave no answer on ``edec_rev_b``'s final netlist,
  and ABC's proof stands in.
* Six of its 82 spare flops are alone on their clock leaf.
* ``edec_metal`` keeps its +2.6 ps of hold at TT, ``edec_eco2`` DR-15 and its
  +18.1 ps, and every level before ``edec_rev_b`` the keep-out's M2 marker.
* Scaled like the standard cells, the worst memory path misses by 10.9 ps
  on ``edec_metal`` and by 27.8 ps on ``edec_rev_b``, estimates that the chip
  should time again with real memory views.

Release 1.4
-----------

Release 1.4 (commit 2c173fd, record ``runs/release_1_4.rst``) fixes the
error mask fault (DR-15 in the design review) by a metal-only ECO. A status
word of the packet unit or of the table builder that the status queue had
not yet taken could be judged by the error mask of a configuration taken
after it. With the fix a configuration waits at the head while such a word
is held, so each word is judged by the mask in force when its packet was
taken. The RTL fix is ``eco/metal/rtl.patch``, and ``make metal-sources``
applies it under ``build/metal/src`` after release 1.2's patches.

Level ``edec_spare`` is the 1 GHz grade built again with 82 groups of spare
cells in its base (``runs/spare_cells.rst``), and keeps ``edec_eco2``'s
ports, pins, their order and outline as ``edec_1g`` does. It has release
1.2's function, so it keeps DR-15. Level ``edec_metal`` wires the fix from
two of its spares, a NAND2 and an OR2x4 beside the header decode, reroutes
seven nets with every other wire held, and changes only M1 to M5 and V1 to
V4 (``runs/metal_eco.rst``). Sign-off judges it against the base's final
database with ``base_layers`` and the masks from M6 and V5 up frozen: no
cell added, removed, resized or moved. The error mask cases of the patched
bench fail on release 1.2's RTL and on the base's netlist and pass on the
fixed RTL and the ECO's netlist (``runs/metal_bench.rst``), and the interface
now says that a group that has ended keeps its end at a fabric reset
(DR-16).

Closed with release 1.4: DR-15 on ``edec_metal``, and DR-16 to DR-20 of the
design review, each with the check that covers it. Both new levels have
hand-off views, pass the views check, and their LEF abstracts hold
``edec_1g``'s lines (``edec_spare``'s is the same file).

Open with release 1.4:

* Hold is +2.6 ps at TT on both levels (+9.6 ps on ``edec_1g``). The flow's
  worst hold is a scan chain head at FF, not a spare path. Its port net is
  priced by the placement estimate at twice its routed load, so repair left
  it one hold buffer short, and the flow has no hold pass on the routed
  extraction.
* Setup is +57.1 ps at SS against ``edec_1g``'s +74.3 ps, as the groups take
  free sites inside the lane channels.
* The count is 82 groups, above the plan's 57 to 77, because repair puts
  buffers anywhere in the south band.
* The equivalence checker gave no answer on the ECO's final netlist, and
  ABC's proof stands in.
* No spare flop was used and no repair with spare buffers was needed, so
  neither has been tried, and no net of the fix had wire above M5.
* Every released level keeps DR-15 as a listed miss.

Release 1.3
-----------

Release 1.3 (commit 3c1e55e, record ``runs/release_1_3.rst``) is a faster
grade of the block for the same slot: ``core_clk`` at 1 GHz at SS with
``fab_clk`` still at 800 MHz, release 1.2's function, and ``edec_eco2``'s die,
pins, pin order and keep-out (``doc/integration.rst``, The 1 GHz grade).
Level ``edec_1g`` is built from release 1.2's patched RTL on the updated kit
by the released stages with its own settings (``flow/edec_1g.tcl``, ``make
edec-1g``, ``make edec-1g-checks``). Each memory is clocked by a copy of its
lane's clock gate beside it, with an advance planned per memory from the loop
legs, so the lanes' registers stay in step with the rest of the core
(``runs/memory_clock_gates.rst``). The ``scan_en`` tree is planned at
placement (``runs/scan_enable_tree.rst``), and synthesis folds constants
across unit borders, so no cell has a constant output
(``runs/constant_cells.rst``). Every loop leg, the peek path among them, meets
1.0 ns with 70 ps or more in our extraction, so the floorplan and RTL are
release 1.2's.

Closed with release 1.3: the level with its sign-off and hand-off views, its
review rows (DR-12 to DR-14), the flow's constraints, kit folder and margins
as settings with the released levels' netlists and DEFs unchanged
(``runs/level_settings.rst``), the loop analysis's peek row and placement
mode, and the clock report's advance of each memory against its own lane's
registers with the hold at its pins. On ``edec_1g`` release 1.1's open items
are closed. The lanes' registers no longer arrive late (core port registers'
skew 20.7 ps at SS against 52.6 ps), the worst IR drop has left the memory
clock buffers, the symbol memories' advance is planned (30 to 41 ps), the
``scan_en`` tree is planned, and no cell has a constant output.

Open with release 1.3:

* Lane 3's first descriptor and second history memories reach 36 and 42 ps
  of their planned 90 and 70 ps, because their feeds from the tree's upper
  nets break the 80 ps slew bound even with a repeater.
* The ``scan_en`` tree meets its flow budget (``scan_en`` from the fabric
  clock into core registers within one core period) by a few picoseconds
  after repair, and repair adds about 60 buffers below its leaves.
* ``edec_1g`` has 2,384 delay cells on scan links, against 1,970 on
  ``edec_eco2``.
* Power and IR drop are the sign-off command's figures only. The project
  has no power script of its own.
* Each idea was judged on one routed build, and runs of the same flow move
  by 10 to 20 ps through repair.
* ``edec_eco2`` keeps its +18.1 ps of setup, and the released levels keep
  release 1.1's open items.

Release 1.2
-----------

Release 1.2 (commit 38d368d, record ``runs/release_1_2.rst``) makes the block
survive a malformed stream. The interface specification makes it the DMA's
duty never to put a configuration or table packet inside a group, because
that barrier waits for ever. A DMA fault or a frame cut short then hung the
block until a reset. From release 1.2 such a barrier cuts the open groups.
Each stops with status code 8 (group cut) once it needs bits beyond those it
received, and its end marker carries bit 31 and the count of values sent
(``doc/interface.rst``, Barrier with an open group; ``doc/integration.rst``,
Release 1.2 behaviour). A stream that keeps the DMA rule decodes as before.

The change is a patch in ``eco/`` (RTL, model, bench additions), applied by
make to a copy under the build folder, and a functional ECO on the kit
update's routed database (``make eco2``). The ECO places 449 logic cells and
13 scan flops, proved equal to the patched RTL's synthesis, in their units'
regions, stitches them into the chains of their clock leaves and reroutes.
Repair adds 66 slew buffers on nets that reach new cells and replaces 16
patch cells by 19 copies, so 531 cells are added in all, 0.88% of the
start's. ``rtl/``, ``tb/`` and the released levels' flow are unchanged, and
``make`` still rebuilds ``edec`` and ``edec_eco`` exactly.

The patch also fixes a fault of release 1.1 that its bench found (R3-1 in
the design review). A fabric reset while withheld credits hold a lane's end
marker, then a table packet and a new group on that lane before the credits
return, ends the new group aborted. This is a listed miss of release 1.1.
The released levels keep it, and the ``fault`` case fails on the released
RTL (``runs/eco2_bench.rst``).

To rebuild release 1.2 from a clean checkout of commit 38d368d and hold its
three levels to the release bars, run ``make signoff SIGNOFF_FLAGS=--release``
with the tools installed.

Closed with release 1.2: the cut behaviour with its 12-case run, its model,
its review rows (DR-10, DR-11, R3-1 to R3-9), the ECO with its own sign-off
and checks, and CI's proof of the netlist after detailed placement against
the RTL (``make equivalence-placed``, ``runs/equivalence_placed.rst``).

Open with release 1.2:

* The ECO's setup margin is +18.1 ps at SS (sign-off), against +103.4 ps on
  ``edec_eco``. The worst path runs from lane 0's state register through the
  packet unit's pop logic into the room count's ``pending`` register. One
  of the pop's old inverters now also drives a patch cell at lane 0's
  column head, and repair held it as a start cell (our extraction reads
  +0.1 ps). The token loop legs are unchanged within 0.4 ps.
* The equivalence tool gave no answer on the ECO netlist within its budget
  (twice), so ABC's ``cec`` stands in for it (``make equivalence-eco2``,
  ``tools/README.rst``). Sign-off's own equiv check passes.
* The patch copies logic from the patched synthesis. It never substitutes an
  existing net with a rewired one (the one-gate forms are off by default).
* At a fabric reset, a group that has sent all its values and whose end
  marker only is held back by credits ends normally. The fault case accepts
  a normal end or an abort (code 7) there, and the design follows the
  specification's decoding rule (``runs/eco2_fault_released.rst``).
* The plan says that a lane loads no bits from a cut entry, while the patch
  fills it like a word and takes its 64 bits off the count a cycle later
  (R3-2, which shows both to decode alike).
* The reset simulation of a stitched netlist leaves ``scan_out`` out of its
  check (``+stitched``), since a chain's last register may hold data
  without reset.
* Release 1.1's open items below stay open on every level.

Release 1.1
-----------

Release 1.1 (commit 3a0fe8e) recovers the cells and wire that release 1.0
spent beyond the data flow, on the same RTL, outline, SRAM sites and pins.
The memories are clocked about 70 ps (SS) ahead of their lanes' registers, so
their inputs meet the models' 50 ps of hold without delay cells, and
placement fences each lane in its own column and the table builder and
packet unit in the north band (``runs/memory_clock_advance.rst``,
``runs/placement_regions.rst``). The pins stay where release 1.0 placed them,
and the ECO check now counts decoupling cells with the fill. Against the
release's own targets:

============================================== ============ ============ =====
Figure                                         Release 1.0  Release 1.1  State
============================================== ============ ============ =====
hold cells whose chain ends on an SRAM pin     3,740        787          met
hold cells in all                              6,834        3,098        met
placed cells (without fill and taps)           64,953       60,611       met
cell area                                      8,996.7 um2  8,699.1 um2  met
power, workload at TT                          128.3 mW     126.8 mW     met
routed wire                                    565,720 um   525,148 um   met
each lane's cells in its own column            not measured 98.4-98.8%   met
setup at SS, baseline, worst of both modes     +99.1 ps     +109.5 ps    met
hold at FF, baseline and ECO                   +8.8, +10.9  +8.5, +9.7   met
global route, tightest area                    120%         114%         met
============================================== ============ ============ =====

The context maps are 576 of 576 in their lanes' columns, and global route
ends with no overflow. The hold cells are counted by ``scripts/hold_cells.py``
on the final netlist and the shares by ``scripts/region_shares.py`` on the
final DEF.

Open with release 1.1, and listed in the run records:

* The memory buffers load each lane's gated clock, so the lanes' registers
  arrive 18 to 40 ps after the rest of the core clock's at SS (the clock
  report's skew on ``core_clk`` is 58 ps at SS, against 28 ps in release
  1.0), and the worst IR drop now sits at lane 0's memory buffers.
* The symbol memories are only 33 to 48 ps ahead and keep about 250 delay
  cells on their write data.
* About 2,000 delay cells remain on scan links.
* The regions hold only global placement, and the floorplan check holds the
  shares after it.
* The ECO resized 35 cells whose outputs are tied constants, which our timer
  gives no slew while sign-off times them.
* The ``scan_en`` tree is built by placement repair.
* DRC runs on window samples.
* The decoupling capacitance is an estimate whose leakage no Liberty file
  carries.
* The memories are counted at about 5.6 mW each in power and IR drop (the
  configuration's 3 mW on top of their models' own tables, above the
  specification's 3 mW and on the safe side).
* A chip top has read the views in the views check only.

Release 1.1 has a listed miss that its own bench did not reach. After a
fabric reset while withheld credits hold a lane's end marker, a table packet
and a new group on that lane before the credits return end the new group
aborted (R3-1 in the design review). The ``fault`` case of the release 1.2
bench fails on it (``runs/eco2_bench.rst``). The levels ``edec`` and
``edec_eco`` keep it, and ``edec_eco2`` fixes it. To rebuild release 1.1 from
a clean checkout of commit 3a0fe8e and hold both levels to the release bars,
run ``make signoff SIGNOFF_FLAGS=--release`` with the tools installed.

Release 1.0
-----------

Release 1.0 is commit 6662467 (record ``runs/release_1_0.rst``). It signed
off both levels on a layout of 64,953 placed cells with 6,834 hold cells,
unfenced placement and its own pin placement, whose positions release 1.1
keeps. To rebuild it from a clean checkout of that commit and hold both
levels to the release bars, run ``make signoff SIGNOFF_FLAGS=--release``
with the tools installed.

What CI and the sign-off target run
-----------------------------------

CI runs ``scripts/ci.sh``. It runs the sign-off command's function checks
(bench, coverage, mutants), the flow through detailed placement with its
floorplan check and the ECO check's bad-input test, the scan shift and reset
simulations, the equivalence of the synthesized netlist, the equivalence of
the placed netlist with its bad-input test (``runs/equivalence_placed.rst``)
and the early sign-off of the placed design at both released levels. For
release 1.2 it adds the patched model's test, the patched bench with the base
runs (``signoff run signoff/edec_eco2.toml --only lock,design,bench``) and the
early check of the patched RTL's synthesized netlist. For release 1.3 it adds
the 1 GHz grade's bench with every run at 1.0 ns, its flow through detailed
placement with the floorplan check, the constant-cell count of its synthesis
and its early sign-off on the placed design. CI took about 18 minutes on
this machine.

``make gds views`` builds the layout and the hand-off views into
``build/edec/``. ``make eco`` applies the kit update
(``scripts/kit_update.py`` writes an updated copy of the kit's views under
``build/kit_update/``) and builds the ECO's database, GDS and views into
``build/edec_eco/``. ``make eco2`` patches a copy of the sources
(``build/eco2/src``), synthesizes it, finds and proves the patch and builds
the functional ECO's database, GDS and views into ``build/edec_eco2/``.
``make edec-1g`` builds the 1 GHz grade from that patched copy into
``build/edec_1g/``, and ``make edec-1g-TARGET`` runs any target of the
Makefile for it.

``make signoff`` rebuilds everything from a clean checkout, runs the sign-off
command on the four levels and then the project's own checks:

* equivalence of the synthesized and placed netlists
* floorplan targets on the final layout and the clock report
* ECO checks with their bad-input tests, and the decoupling report
* ECO loop analyses, and the views check on every level
* the pin tables against the layout
* scan shift simulation on every final netlist, and the reset simulation of
  the RTL and of the functional ECO's netlist
* the cut run on the patched and released RTL, and the proof of the
  functional ECO's netlist with its bad-input test
* ``edec_1g``'s own checks: floorplan, clock report, equivalence, hold cells,
  views, scan shift, reset simulation, constant cells, loop legs and picture

On the functional ECO's netlist the equivalence tool gave no answer within
its budget, so ABC's ``cec`` stands in for it there (``tools/README.rst``).
