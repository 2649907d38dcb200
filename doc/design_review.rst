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
