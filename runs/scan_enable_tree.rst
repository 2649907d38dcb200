Scan enable tree of edec_1g
===========================

``scan_en`` reaches the SE pin of every scan flop and clock gate, about 13,000
pins. In the released levels its buffers come from placement repair, which
built 982 buffers in 15 levels with a fanout of up to 64 (edec_1g's first
build, without a tree of its own). For edec_1g the tree is planned at global
placement (``flow/scan_enable_tree.tcl``, setting ``scan_enable_tree``), right
after the port buffers and before repair.

The tree follows the floorplan. The port's buffer feeds three buffers in a row
towards the east, and from them one trunk for each lane column (with the
lane's output stream) and one for the north band (table builder, packet unit
and the rest). The output unit's SE pins outside the streams stand in the
south band, so they join the column they stand in. Each trunk stands at its
region's centroid of SE pins, clear of the memories' halos. Below the trunks,
branches are added where a level would have more than 12 buffers or spread
over 160 um, and each leaf serves at most 32 SE pins, grouped by recursive
bisection of their positions. The trunks, branches and feeds are BUFx16f, and
the leaves are sized for 50 ps of slew at SS. Every tree buffer and every net
above the leaves is marked don't-touch, so that repair keeps the tree. The
leaves' own nets stay open, so that hold repair can still delay one SE pin.

The cells are the fast threshold's. The flow constraints time ``scan_en``
against both clocks at 40% of each period, and the path from the fabric clock's
input delay into a core register is bounded by one core period without clock
latency. At 1.0 ns that leaves the tree about 330 ps at SS behind the clock
trees, and a first tree of low-leakage cells, 40-pin leaves and 100 ps of
slew missed it by 50 ps at repair.

Figures
-------

On a copy of edec_1g's first floorplan, by placement estimate:

.. list-table::
   :header-rows: 1

   * - Stage
     - Levels
     - Buffers (port, feed, trunk, branch, leaf)
     - Widest fanout
     - Worst slew at SE / at buffers (SS)
     - Buffers that repair added below it
   * - global placement
     - 7
     - 1, 3, 5, 38, 410 (457)
     - 32
     - 79.4 / 83.0 ps
     - 0
   * - detailed placement
     - 7
     - 457
     - 32
     - 87.2 / 81.4 ps
     - 0
   * - timing repair
     - 9
     - 457
     - 
     - 85.1 / 84.2 ps
     - 59
   * - global route
     - 9
     - 457
     - 
     - 69.3 / 57.4 ps
     - 59

Worst setup slack from ``scan_en`` at SS, with the tree and with the one that
repair builds: +115.7 and +104.3 ps after detailed placement, -48.8 and
-72.9 ps straight after the clock trees, +1.0 and +22.5 ps after timing
repair, +23.4 and +60.9 ps at global route. The worst hold slack from
``scan_en`` after repair was +41.9 ps, and no hold cell went on it.

In the level's full build (``build/edec_1g``, with the gate copies and the
synthesis without constant cells) the clock tree stage reports "13035 sinks,
457 buffers in 7 levels, fanout at most 37". The released ``global_place.def``
of ``edec`` built with this code is byte-identical to the one built before it.

Open
----

The tree meets its flow budget by a few picoseconds after timing repair, and
that budget depends on the fabric clock's insertion delay. It is a flow
constraint only: sign-off holds ``scan_en`` low in functional mode and times
shift mode at 10 ns. Repair still adds about 60 buffers below the leaves,
mostly at the packet unit's fabric side, to meet setup. The stage figures
report the core_clk and fab_clk path groups only, so a miss in the
cross-clock group that ``scan_en`` falls into shows in the stage logs, not in
the figure files.
