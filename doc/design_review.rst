Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. Each finding below is a
concrete case that breaks the plan as first written, with the change that was
made and the testbench run or flow check that covers it. The runs are those of
the top-level testbench (``tb/README.rst``), named by their ``+test`` value.
Severity is high where the block would give wrong results, hang or miss a
target, and medium where sign-off would fail later.

A second review of the plan, again by reading only, gave the cases R2-1 to
R2-6. They are entered in the same way.

Release 1.2 (a barrier cuts the groups it finds open, level ``edec_eco2``)
brought two more rows on the plan, DR-10 and DR-11, and a review of the
detailed change itself (the RTL patch and the interface text, read against the
requirements and the plan), whose cases are R3-1 to R3-9. The release 1.2
runs are the ``cut`` run's cases (``+test=cut +case=NAME``) of the patched
testbench.

Release 1.3 (a 1 GHz grade built afresh from release 1.2's RTL, level
``edec_1g``) brought three more rows on the plan, DR-12 to DR-14. They are
covered by the level's own reports rather than testbench runs.

Release 1.4 (spare cells in the 1 GHz grade's base, level ``edec_spare``, and
a metal-only ECO on it, level ``edec_metal``) brought DR-15 to DR-20. Two
readings found them: one of the released function at the ports (the RTL with
release 1.2's patch, the interface and the testbench's description), which
gave DR-15 and DR-16, and one of the release 1.4 plan against the released
flow and its records. The testbench runs are again the ``cut`` run's cases of
the release 1.4 sources (``make metal-mask-cases``).

Release 1.5 (revision B of the 1 GHz base, level ``edec_rev_b``) brought
DR-21 to DR-28. A reading of the two handed databases as chip integration
reads them (flow, constraints, sign-off configurations, integration notes and
run records, with no run) gave DR-21 to DR-25, and a reading of the release
1.5 plan against the released flow and its records gave DR-26 to DR-28. They
are covered by the level's flow, its checks and its sign-off run.

Release 1.6 (revision C of the 1 GHz base, timed with the memories derated
1.6 at SS, level ``edec_rev_c``) brought DR-29 to DR-31, from a reading of
the release 1.6 plan against the requirements, the released project and the
kit's Liberty. They are covered by the level's sign-off run at its own
constraints, its bench patch's case and the lane's assertions.

Release 1.7 (revision C's database signed off at 900 MHz, level
``edec_rev_c_900``) brought DR-32 to DR-34, from a reading of the release 1.7
plan against the released project. They are covered by the level's sign-off
run, its checks and the release run.

Revision C's port mends brought DR-35 to DR-40: five faults of the released
function seen at the ports with legal input, and a rule of the interface
specification that the design does not keep and need not. They are covered
by the directed benches of revision C (``make rev-c-resets rev-c-streams``),
each of whose cases fails on the RTL without the mends (``make
rev-c-resets-before rev-c-streams-before eco2-mask-before``), and by the
sign-off runs of the new layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Four groups of 1,250 words sent as one packet each. Lane 0's FIFO drains
       at 2 bits a cycle and blocks the input, so the block gives about 0.25
       tokens per cycle.
     - high
     - Group packets of at most 4 words, interleaved by the DMA in proportion
       to the groups' sizes, and an 8-entry FIFO per lane.
     - ``workload`` (tokens per cycle at least 0.8)
   * - DR-2
     - Lane 0 disabled, then a table packet. Its clock gate drops the
       builder's scratch writes to lane 0's history, and a disabled lane keeps
       old tables.
     - high
     - The lane gate is open while the lane is enabled or a build runs, and
       every build writes every lane.
     - ``modes`` (builds with lane 0, then lane 3, disabled)
   * - DR-3
     - A configuration packet right behind a group's last packet closes lane
       3's gate before its end marker leaves, and a copy legal under the old
       limit becomes an error.
     - high
     - Configuration packets are barriers, like table packets.
     - ``modes`` (enables and limit changed right behind a group)
   * - DR-4
     - A simple code with one symbol has no length from 1 to 15, so it is
       rejected as incomplete or decodes cluster 0's symbol.
     - high
     - Code length 0 with a one-symbol flag in the descriptor, chosen ahead of
       the compares. The same holds for a code-length code with one used
       length.
     - ``codes`` (one-symbol clusters with and without extra bits, one-length
       complex code)
   * - DR-5
     - Lane 2 stops on a distance of 1,500 with most of its group still to
       come. Its FIFO fills, the input stalls and the next barrier is never
       reached.
     - high
     - The lane drops its group's data up to the group's last word and sends
       its end marker, so the input keeps moving.
     - ``lz77`` (distance error on lane 2 while the others decode, then a
       table packet)
   * - DR-6
     - One-sided resets: a fabric reset mid-packet leaves a lane waiting, a
       core reset makes the parser read data as a header, a short pulse lets
       one FIFO end restart alone, credits in flight corrupt the counter.
     - high
     - Both ends frame by header lengths and leave reset only after the other
       end has seen it. The fabric end drains the cut packet after a core
       reset. The receiver shares the core reset and credit counters reset to
       its depth.
     - ``core_reset``, ``fabric_reset`` (mid-packet, one-cycle pulse, transfer
       offered in the first cycle after release)
   * - DR-7
     - The kit update bans FA and MAJ cells, and replacing them takes up to
       four changes each, so the swap alone can use the 8% change budget.
     - high
     - The banned cells are don't-use from the first synthesis through every
       repair, and the baseline keeps 25 ps of extra setup margin.
     - floorplan check (zero banned masters at every stage); ``make eco``
       and ``make check-eco`` (35 of 60,611 instances changed) and the
       ``edec_eco`` sign-off run
   * - DR-8
     - OpenSTA has no ``-datapath_only``, the resets had no bound, and a shift
       SDC that holds every ICG's SE at 1 leaves shift hold unrepaired.
     - medium
     - ``set_max_delay -ignore_clock_latency`` of one core period with
       ``set_false_path -hold`` on each crossing and reset input, and a flow
       SDC that leaves ``scan_en`` free.
     - ``signoff run --early`` in CI on both modes; shift-mode hold in the
       first full sign-off run
   * - DR-9
     - At 6,300 um2 of cells, four lane columns need 275.9 um and lane 3's
       stack on a 12 um south band ends inside the keep-out.
     - medium
     - An 8 um south band, so the stacks end near 134 um, and a channel
       derived from the frozen core width with rows at least 14 um wide.
     - floorplan check (clearance under the keep-out, channel row widths)
   * - R2-1
     - The header counted only words, so a lane decoded padding bits as
       values, and one-symbol codes without extra bits never ended. No packet
       carried the LZ77 settings.
     - high
     - ``value_count`` in the first packet's header ends the group. The table
       packet carries the LZ77 enable, first length symbol, minimum length,
       length configuration and distance cluster.
     - ``modes`` (large count with a zero-bit code, count 0), ``lz77``
   * - R2-2
     - Groups A and B back to back on lane 1. An error in A cleared the FIFO,
       which held B's first words, so B was lost or decoded from its middle.
     - high
     - The last word of each group is tagged in the lane FIFO, and after an
       error the lane drops words only up to that tag.
     - ``modes`` (back-to-back groups on lane 1, the first stopping on a
       distance error)
   * - R2-3
     - A fabric reset emptied the crossing while it held a whole packet of an
       open group. The core end saw no cut packet, so the group went on with
       missing data or never ended.
     - high
     - A fabric reset aborts every open group, marks the tables invalid and
       refuses group data until a table packet builds.
     - ``fabric_reset``
   * - R2-4
     - After a core reset, or for a disabled lane, group data filled the
       lane's FIFO and blocked the input, and the configuration packet behind
       it waited for an end marker that never came.
     - high
     - The fabric end drains the cut packet with ``bs_ready`` high. Group data
       for a disabled lane, or without an open group, is refused and opens
       nothing that a barrier waits for.
     - ``refused``, ``modes`` (refused group data)
   * - R2-5
     - An asynchronous core reset could clear the lane enable before other
       lane registers saw a reset edge, and at power-up a lane whose enable
       started at 0 got no reset edge at all.
     - high
     - Every lane's clock gate is open while the core reset is held, and the
       reset is held at least four core cycles.
     - four-state reset simulation (no control output unknown after reset);
       ``core_reset``
   * - R2-6
     - Groups whose bit rates change inside the group, with a fixed
       interleave, keep the lanes in step and give 0.73 tokens per cycle.
     - high
     - ``bs_room`` tells the DMA which lanes have room, so it sends only to
       those. The workload varies rates inside its groups.
     - ``workload``, ``noroom`` (order kept when the DMA ignores the room)
   * - DR-10
     - Lane 0's group is cut, and the cut entry's pop is left out of the freed
       count by masking it off the stale count's decrement too. The stale count
       then wraps from 0 to 15, the next 15 pops go uncounted, ``bs_room[0]``
       stays low and a DMA that obeys it never sends to lane 0 again. Masking
       the cut off the pop instead leaks an entry when a fabric reset finds a
       cut entry in the FIFO.
     - high
     - The stale count falls on every pop while it is nonzero. A cut entry's
       pop is counted like any other, and the freed count holds over the next
       step, so the unreserved entry is never freed.
     - ``cut`` (cases on ``bs_room`` after cuts with further groups on the
       same lane, and a fabric reset with a cut entry waiting)
   * - DR-11
     - The lane's end and status codes are three bits, so a cut code written
       as ``3'(8)`` equals the normal end. A cut group of 100 values whose
       data end after 40 sends a marker with bit 31 clear and no status word.
     - medium
     - The lane keeps the free value 1 for a cut, and the status word maps
       it to 8, which the status queue masks with bit 7.
     - ``cut`` (cut in mid-group: code 8, lane, marker bit 31 and count;
       ``error_mask`` bit 7)
   * - R3-1
     - A fabric reset while a lane has ended its group but withheld credits
       hold its end marker, then a table packet and a new group on that lane
       before the credits return. The parser had cleared its count of groups
       to end, so the table was taken at once, the late marker was counted
       against the new group, and the lane's flush took the new group's
       start as an aborted group.
     - high
     - Groups still to end survive a fabric reset in the parser's count, so
       the barrier waits for the aborted groups' markers and the lane is idle
       before the new group arrives.
     - ``cut`` (``fault``, with a barrier right behind the new group)
   * - R3-2
     - The plan says that the lane loads no bits from a cut entry, while the
       patch fills it like a word and takes its 64 bits off the count a cycle
       later. Worked through every lane state, the header bits only ever lie
       above the real count, and a token's length depends only on bits within
       it, so decoding and underrun match zero padding.
     - low
     - The plan's implementation section describes the fill and the
       correction, and an assertion holds that nothing is filled after a cut
       entry (``cut_window`` in ``edec_lane``).
     - ``cut`` (cut in mid-group in several lane states), assertion
   * - R3-3
     - The count correction also ran outside decoding, where the count is
       never read again before the next group clears it, and took the
       window count off its enable.
     - low
     - The correction is made only while decoding.
     - ECO cell count (``make check-eco2``)
   * - R3-4
     - The freed count's fix put the late ``pop`` through one more gate
       into the pending count's adder.
     - low
     - The pending count is left as it was and the freed count holds over
       one step instead (DR-10). On the ECO's database the pop's path into
       the pending count is the worst of the design (+18.1 ps at SS in
       sign-off; before the ECO no path was under +95 ps in our
       extraction), because the pop's old
       gates now drive the patch's cells too; it meets timing.
     - ECO timing (``make eco2-loops``, sign-off slack)
   * - R3-5
     - One barrier cuts lanes 1 and 2, and lane 2's FIFO is full while its
       stream's credits are withheld. Lane 1 then waits with fewer than 46
       bits until lane 2 frees an entry.
     - low
     - As the plan and the interface ask, the cut waits until every cut
       lane's FIFO has room. The integration notes say that a receiver must
       not hold one stream's credits until another stream's end marker.
     - ``cut`` (cut entry waiting for a full FIFO)
   * - R3-6
     - A cut pushed in the first cycle of a fabric reset.
     - none
     - The lane drains the entry in its flush, and the stale count, loaded
       again a cycle later, counts it down.
     - ``cut`` (fabric reset with a cut entry waiting)
   * - R3-7
     - Behaviour without a cut. Every new term depends on the cut tag, a
       group whose last packet has a bad length stays open and is now cut
       where release 1.1 hung, and a stream that keeps the DMA rule never
       meets a barrier with a group open.
     - none
     - None needed.
     - the eleven base runs on the patched RTL
   * - R3-8
     - The interface did not say what a fabric reset does to a cut group.
     - low
     - A cut group that still decodes is aborted (code 7), one that has
       already stopped with code 8 keeps it. The interface says so.
     - ``cut`` (core and fabric resets during a cut)
   * - R3-9
     - The interface said that the code-8 word leaves before the barrier
       takes its configuration, while the mask is applied where the word
       enters the status queue.
     - low
     - The interface now says that the word enters the status queue first.
     - ``cut`` (mask in force before the barrier)
   * - DR-12
     - The budget counted only the descriptor read data into the symbol
       address. The lane's registered head bits reach the same pins through
       the fifteen compares, and that path was release 1.0's worst
       (``u_lane2.head_bits[9]`` to ``u_lane2.u_sym``, +85.7 ps). At 1.0 ns it
       is at best -15.6 ps before any advance, and 70 ps of symbol advance
       would take it near -50 ps.
     - high
     - The budget has a peek row. Each lane's symbol advance is capped by the
       worse of its compare and peek paths (40 ps planned), and the gain comes
       from the 1.0 ns synthesis, repair's sizing and threshold swaps, and the
       gate copies.
     - ``make edec-1g-loops`` (peek row per lane), ``make loops-placed`` at
       placement; before and after in ``runs/release_1_3.rst``
   * - DR-13
     - The symbol memories sit up to 100 um from their lane's clock gate, and
       the gate's own net reaches them only 33 to 48 ps early, partly because
       the memory buffers' load makes the lane's registers 18 to 40 ps late.
       With the registers back in step the advance falls to -7 to +30 ps.
     - high
     - Each memory is clocked by a copy of its lane's clock gate beside its
       clock pin, on the gate's enable, fed from the tree above the gate. The
       lane's gated tree keeps only its registers.
     - ``make edec-1g-checks`` (clock report: each memory's advance against
       its own lane's registers and the hold at its pins, at SS and FF)
   * - DR-14
     - Every stage read the flow constraints (1111 ps) and the kit's layer RC
       by fixed paths, the only repair margin was 25 ps, and make listed the
       constraints by wildcard. A new level's constraints or synthesis would
       have rebuilt ``edec`` at 1.0 ns, and release 1.1's figures could not
       come out again.
     - high
     - Constraints, kit folder, margins and build folder are settings with
       the released values as defaults, a level's own settings file is read
       after them, and make lists each level's constraint files.
     - identical synthesized netlists and final DEFs of the three released
       levels before and after (``runs/level_settings.rst``), and the release
       run's figures for them
   * - DR-15
     - A configuration with ``error_mask`` 0x10, a bad packet (type 9, length
       0), then a configuration with mask 0. The code-5 word waits in the
       packet unit until the status queue polls it, once every six cycles,
       and is judged by the mask at that moment, while the second
       configuration is taken a cycle after the bad header. The word appears
       about five times in six. A refused packet before a mask that hides
       code 6 loses its word the same way, and so does the table builder's
       code-1 word after a fabric reset when stream 0 is stalled and the
       queue is full. Every released level has the fault.
     - high
     - A configuration waits at the head while the packet unit's own status
       word or the builder's is still held. Both terms are register outputs,
       so one gate follows the header decode. Done as release 1.4's
       metal-only ECO, ``edec_metal``, from spare cells.
     - ``cut`` cases ``poll`` (every phase of the poll), ``queue`` (queue
       full) and ``builder``; they fail on release 1.2's RTL, ``builder``
       fails without the builder's term (``make metal-mask-released``,
       ``make metal-mask-packet``), and all pass on the fixed RTL and on the
       ECO's netlist (``runs/metal_bench.rst``, ``runs/release_1_4.rst``)
   * - DR-16
     - A group's first packet holds all of its ``value_count`` values, or the
       group stops with code 2 or 4, and a fabric reset comes before its last
       packet. The interface said that every open group ends with code 7,
       while the lane has already sent the group's end. It also said that
       every output comes straight from a register.
     - medium
     - The interface says that a group that has ended keeps its end at a
       fabric reset, and that ``tokN_valid``, ``bs_ready`` and ``bs_room`` are
       a register gated by the reset block signal. No gate changed.
     - ``cut`` case ``ended``, which passes on release 1.2's RTL too
   * - DR-17
     - The released ECO stages destroy each changed net's wire and run the
       detailed router over the whole database, which moves neighbours and
       clock trunks on M4 to M7 (release 1.2's ECO rerouted 1,047 nets). The
       metal-only ECO must hold every mask from M6 and V5 up.
     - high
     - The changed nets are routed in a session of their own from the base's
       DEF, with every other net held as special wiring and the changed nets
       on M2 to M5, and their wiring is spliced into the patched DEF. The
       whole block is timed again at every corner.
     - the GDS comparison by layer, a step of ``make edec-metal`` ahead of
       sign-off, and its test on a moved cell (``make metal-route-test``);
       sign-off's frozen check with ``base_layers`` and the masks from M6 up
   * - DR-18
     - The fix as first planned put two gates in series after the header
       decode, about 90 ps at SS with its wire, more than ``edec_1g``'s worst
       slack of +74.3 ps.
     - medium
     - The register terms are combined apart from the header decision, one
       gate of x4 drive follows the header decode, and a spare group stands
       within 10 um of it.
     - the header-decision path's slack before and after
       (``runs/release_1_4.rst``) and sign-off's slack check on
       ``edec_metal``
   * - DR-19
     - The level's bench already has twelve runs, the sign-off command's
       limit, and the planned case covered only the packet unit's own words,
       so a fix without the builder's term would pass.
     - medium
     - The new cases go into the existing ``cut`` run, and a builder case
       withholds stream 0's credits until the queue is full.
     - ``cut`` case ``builder``, which fails on the RTL with the packet
       unit's term alone (``make metal-mask-packet``)
   * - DR-20
     - At 13 cells a group, 1% of the cells is about 40 groups, which leaves
       cells far from any spare, and the output unit's cells in the south
       band were 33 to 41 um from the nearest planned group.
     - medium
     - The count comes from a 20 um reach over every place where logic
       sits, the south band included.
     - the reach check on the placed and final layout (``make
       edec-spare-checks``), with every logic cell's distance to its nearest
       whole group
   * - DR-21
     - ``edec_metal``'s sign-off hold of +2.6 ps at TT rests on a placement
       estimate. Repair priced the 71 um port net of ``scan_in[13]`` along
       the die edge at 14.1 fF (6.2 fF extracted), and the flow timed no TT
       corner and held no bar on its routed hold, while the plan keeps 4 to
       6 ps for the chip's flat timing.
     - high
     - ``edec_rev_b`` times hold at TT and FF after routing, repairs it on
       the extraction with an incremental route, and estimates the port nets
       at the extracted capacitance per um. Its limits hold sign-off hold at
       +6 ps. ``edec_metal`` keeps its +2.6 ps as a listed item.
     - sign-off's hold goal on ``edec_rev_b``; the routed pass's report at
       TT and FF (``build/edec_rev_b/hold_route/``); the port nets' estimate
       against extraction (``runs/hold_margin_rev_b.rst``)
   * - DR-22
     - The memories have a typical view only, derated by 10% on delay, while
       the kit's cells take about 1.33 times as long at SS as at TT on the
       clock trees, so a real SS memory could be slower than timed.
     - medium
     - The 10% derate, sign-off's bar, is kept. The integration notes give,
       per handed database, the SS clock-to-output and setup that each
       memory kind may take, and the slack with the memory arcs scaled by the
       standard cells' SS-to-TT ratio on the same paths, as estimates.
     - ``make handoff-all`` (``doc/integration_budgets.rst``), regenerated
       by every release run and compared with the committed file
   * - DR-23
     - The block takes the whole 3% of IR drop per rail, and the notes hand
       the chip what is left.
     - low
     - None. The block is flat and the specification's 3% per rail is its
       own budget. The notes say what each database leaves.
     - none
   * - DR-24
     - The rows end exactly at the keep-out and the grid keeps shapes that
       touch its edge, so the block's M2 supply rail runs along it. The
       router's check of the whole layout lists that marker on
       ``edec_spare`` and ``edec_metal``, and the notes invite the monitor's
       M1 to M4 wiring up to that edge.
     - medium
     - ``edec_rev_b`` keeps every M1 to M4 shape a halo, derived from the
       kit's largest spacing rule on those layers, back from the keep-out's
       west and south edges. The README and notes list the marker, which the
       check finds on every released level, and give the spacing to keep
       there (``runs/keepout_halo.rst``).
     - the floorplan check's halo item and its failing case on rows that
       reach the edge (``make check-floorplan-test``); the router's check of
       ``edec_rev_b``'s whole layout (``make edec-rev-b-drc``)
   * - DR-25
     - The notes call the baseline's clock figures ``edec_eco2``'s, say the
       clock report was not run on the ECO database, and give none for
       ``edec_metal``, whose trees were built again.
     - medium
     - The clock report runs on every handed database at SS, TT and FF, and
       each gets its own table.
     - ``make handoff-all`` (``doc/integration_budgets.rst``)
   * - DR-26
     - The plan asked for at most 1,100 delay cells on scan links by a leaf
       order that the flow already has (751 of 12,586 links cross leaves).
       The count is set by the placement hold margin.
     - high
     - No count target. Placement repair works to a margin chosen from the
       clock-tree database's hold histogram and the measured routing loss,
       and the routed pass adds cells only where routing took more.
     - the margin, the histogram and the delay cells by kind before and
       after (``runs/hold_margin_rev_b.rst``, ``runs/release_1_5.rst``),
       with sign-off's hold goal met
   * - DR-27
     - The flow already read hold on the routed extraction and let +1.3 ps
       at FF through. A delay cell on a long net splits it into pieces that
       have no extraction until they are routed.
     - medium
     - The pass stops the flow below +6 ps at TT or FF on its own extraction
       taken after the reroute, repairs to the goal and the reroute's
       allowance, routes only the new and split nets with every other net
       held, writes the database before each extraction, and runs at most
       three rounds.
     - the pass's stop on ``edec_spare``'s routed layout (``make
       hold-route-stop-test``); its rounds in ``runs/release_1_5.rst``
   * - DR-28
     - 4 of ``edec_spare``'s 82 spare flops are the only scan flop on their
       clock leaf, so "beside a flop of their own leaf" cannot hold for them.
     - low
     - The rule is stated as built (beside a scan flop of the same leaf
       where the leaf has one), and the spare check lists every spare flop
       that is alone on its leaf.
     - the spare check's list (``make edec-rev-b-spare-reach``) and its
       failing case of a spare flop stitched away from its leaf
       (``runs/spare_leaf.rst``)
   * - DR-29
     - The plan's memory derate of 1.5 was below the kit's figures that it
       claimed to cover: the regular-Vt flop reaches 1.585 over its table,
       and the SRAM-threshold flop, the nearest cell to a macro's bit cells,
       takes 1.52 to 1.56 at the middle of its table and up to 1.65. At a
       factor that covers them the symbol leg was 67.9 ps short and the
       compare leg 44.8 ps, beyond what the descriptor advance can pay.
     - high
     - The factor is 1.6 on clock-to-output and setup, derived in the plan
       from the Liberty (``scripts/memory_derate.py``). The symbol leg loses
       its sum and compare, the symbol memory's advance falls from 40 to
       25 ps and the descriptors' rises from 90 to 100 ps. The factor is
       not lowered.
     - revision C's sign-off at its own constraints; the memory paths by leg
       (``make edec-rev-c-memory-paths``, ``runs/revision_c_closure.rst``);
       every handed database's budget rows at 1.6
       (``doc/integration_budgets.rst``)
   * - DR-30
     - A code-length check formed in COMPARE sees a cut entry's 64 bits
       still counted, so a group cut with 5 bits left whose cut entry
       completes a 9-bit code of an overflowing token ends with the
       overflow's code 4 instead of the cut's code 8.
     - medium
     - Both parts of the moved check are formed in SYMBOL from the window
       count of that cycle, which the released SYMBOL check sees, and the
       code past the end still wins over an overflow.
     - the cut run's ``overflow`` case from revision C's bench patch, which
       fails with code 4 on the check formed in COMPARE (``make
       rev-c-overflow-test``)
   * - DR-31
     - No named check could see a fault in the moved logic: CI ran benches
       on the released sources only, no locked cut case has an overflow,
       equivalence compares revision C with its own RTL, and the mutant draw
       cannot be aimed at a dozen lines.
     - medium
     - Two assertions in the lane compare the moved flag with the released
       rule in every VALUE cycle, the overflow case joins the cut run, and
       CI runs revision C's bench.
     - the assertion firing on two faulty copies of the moved check (``make
       rev-c-rule-test``); revision C's bench in ``scripts/ci.sh``
   * - DR-32
     - Revision C's design description gives ``core_clk`` 1.0 ns and forces
       ``+period_ns=1.0`` into every bench run, so a level that reuses it
       with a 1111 ps SDC fails sign-off's period target and the power
       check's period match, and IR drop cannot run. Revision C's RTL and
       bench have never run at the 900 MHz ratio of core to fabric clock.
     - high
     - The level has its own design description with ``core_clk`` at
       1.111 ns and no forced period, and its workload runs at the bench's
       default of 1.111 ns.
     - the level's sign-off run; its bench at 900 MHz in CI and among its
       checks (``make rev-c-900-runs rev-c-900-cut``); its power beside
       ``edec_eco2``'s (``runs/release_1_7.rst``)
   * - DR-33
     - The hand-off targets would look for ``build/edec_rev_c_900``, which
       is never built, or, pointed at revision C's build, write into
       revision C's table folder. The clock report and memory budget time
       with the settings' functional SDC, so the 900 MHz rows would repeat
       revision C's 1 GHz figures or lose the 1.6 derate.
     - medium
     - The level has its own settings (revision C's with the 900 MHz
       functional SDC). The hand-off maps the level to revision C's build,
       writes to a folder of the level's name, and the table generator
       knows the level.
     - the committed tables for ``edec_rev_c_900`` at 1111 ps and 1.6,
       with revision C's own tables unchanged (``make handoff-all``)
   * - DR-34
     - Sign-off and the own checks read files of other levels that no make
       rule names: the ``[frozen]`` starts (``edec_eco2``'s and
       ``edec_metal``'s final DEFs), the loop checks' chain from
       ``edec_eco2`` to ``edec_rev_c``, the baseline's cell models and now
       revision C's database. Started when a level's own build ends, they
       would fail on a clean run or read a stale file in a reused folder.
     - medium
     - Only the builds run side by side (``make signoff-builds``), and
       sign-off and the checks start after every build has ended.
     - the release run from a fresh clone, with every level's netlist and
       final DEF byte-identical to a serial build (``runs/release_1_7.rst``)

   * - DR-35
     - A fabric reset whose one-cycle ``fabric_abort`` reaches a lane in the
       cycle it leaves DROP after a group's end marker is lost: DROP picks
       its next state from the old ``flushing``, and IDLE tests only the
       pulse, so the next group decodes whole and no code 7 comes. In other
       timings the next table is taken for 8 of 16 words and the input
       hangs, or a group decodes against the wrong tables.
     - high
     - The lane takes the abort from the pulse or ``flushing`` in DROP and
       IDLE.
     - ``make rev-c-resets``, cases of a fabric reset swept over the end of
       a 40-value group ahead of groups of 164 and 124 values
   * - DR-36
     - A core reset that falls 20 to 540 ps before a ``fab_clk`` edge drops
       ``bs_ready`` between the read DMA's view, 560 ps before the edge, and
       the edge. The DMA counts the word as taken and the block does not,
       so the block frames the stream one word off until a fabric reset.
     - high
     - A ``fab_clk`` register between the core reset's fabric synchronizer
       and the port gate, so the ports change only at edges. The interface
       specification lets off three edges and drops every word taken
       before the block rises.
     - ``make rev-c-resets``, a core reset swept over 20 to 540 ps before an
       edge in a bad packet, with the DMA judging ``bs_ready`` 560 ps early
   * - DR-37
     - A credit raised while the receiver holds nothing, at an edge where a
       token starts, is added a cycle later to a count that the token has
       already lowered, so the clamp at 8 misses it and a 9th token goes to
       a full receiver.
     - high
     - A credit counts only while the receiver holds a token, as the
       interface specification now defines "beyond 8".
     - ``make rev-c-streams``, a stray credit swept over the edges around a
       group's first token on each stream
   * - DR-38
     - A simple code with symbols 3, 3, 25, 1 in an alphabet of 20 fails
       with reason 1, because repeats were judged as each symbol was read.
       Brotli's order judges 25 against the alphabet first (reason 4).
     - medium
     - Repeats are remembered and judged after the last symbol, before the
       tree-select bit. The model follows the same order.
     - ``make rev-c-streams``, four simple codes with repeats and a symbol
       beyond the alphabet in each order
   * - DR-39
     - ``edec_eco2``, which was offered to a 900 MHz chip with committed
       masks, still has DR-15: twelve bad packets each followed by a
       configuration that sets and then clears ``error_mask`` bit 4 lose
       most of the unmasked words and pass most of the masked ones.
     - high
     - No metal-only fix is possible on ``edec_eco2``, which has no spare
       cells, so a 900 MHz chip takes revision C (``edec_rev_c_900``).
     - ``make eco2-mask-before`` fails the case on ``edec_eco2``'s RTL and
       ``make rev-c-streams`` passes it on revision C
   * - DR-40
     - The interface specification made a barrier wait until every group
       had sent its end marker. The design lets a barrier pass once each
       lane has queued the marker, so a marker that withheld credits hold
       back can leave after tokens of a later group on another stream.
     - low
     - The specification takes the design's rule. Each stream keeps its
       order, and the input does not depend on one receiver's credits.
     - the cut run's barrier cases on revision C (``+test=cut``)
