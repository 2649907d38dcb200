Release 1.2 ECO, the runs that shaped it
========================================

The functional ECO of release 1.2 (``make eco2``, ``scripts/eco_patch.py``
and ``flow/eco2.tcl``) went through the runs below on the kit update's
database of release 1.1 before the final one. Each row is one run of the ECO
stage, the patch from the patched RTL of that time, read in
``build/edec_eco2/eco2_figures.txt`` (our extraction at the updated RC, SS)
and ``eco2.log``. Sign-off runs on them are named where one was made.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 12 30

   * - Run
     - Change against the previous run
     - Setup, SS
     - Changed cells
     - What it showed
   * - 1
     - First patch: cells copied from the patched synthesis back to nets
       matched on 4,096 random patterns.
     - +37.4 ps
     - 390 (0.64%)
     - Sign-off's gate simulation failed every run on the final netlist:
       lane 3's window count had taken a net that equals the target's only
       on the patterns drawn.
   * - 2
     - 65,536 patterns in eight blocks of different bias, and a second
       simulation on fresh patterns that must match at every pin, its
       differing patterns added to the matching set; start cells held
       during repair.
     - -50.9 ps
     - 405 (0.67%)
     - The pending room count's new adder put the late ``pop`` from the
       lanes through 12 copied gates.
   * - 3
     - Cut push from a register; the freed count holds over one step
       instead of a new pending adder.
     - -17.1 ps
     - 515 (0.85%)
     - The status queue's write pointer and the new enables of the lane
       FIFOs' clock gates missed slew and setup after routing.
   * - 4
     - Second round of repair on the extracted routes; barriers waiting for
       every lane's ready for three cycles (the first fix of R3-1).
     - not routed
     - 627 (1.03%)
     - Over the 1% allowance. The barrier change reached the table
       builder's inputs through ``table_valid`` and every FIFO's read side.
   * - 5
     - R3-1 fixed in the parser's count of groups to end instead, which no
       other unit reads.
     - +25.8 ps
     - 596 (0.98%)
     - Every SRAM net was sent to the router, because the stage compared
       macros' places against a list that held only standard cells.
   * - 6
     - One gate on a changed pin's own net where that costs less than a
       copied cone; rerouting only standard cells' nets.
     - +53.4 ps
     - 574 (0.95%)
     - Sign-off (``signoff run signoff/edec_eco2.toml``, out
       ``build/signoff/eco2_probe2``): equiv found 7 registers of the
       parser (``open`` and ``outstanding``) whose next states differ from
       the patched synthesis, though the random patterns agreed; 14 nets
       were partly routed after the second round had moved cells of the
       first; the five new flops of the packet unit were missing from the
       frozen table's exceptions; four pins behind new cells missed slew.
   * - 7
     - The patch proved exact: each net taken for a target net is proved
       equal with ABC's ``cec``, and every register's next state, gate
       enable, memory input and port of the patched netlist is proved
       against the patched synthesis (449 patch cells, two proof rounds);
       the second repair round keeps the first round's cells in place.
     - -2.9 ps after routing
     - not kept
     - Routing took more than the estimates had left: repair had aimed
       at zero setup slack. The proofs held the patch equal to the
       patched synthesis (equiv was run by sign-off only after run 9).
   * - 8
     - New scan flops take their chain neighbour's branch of the scan
       enable tree; repair keeps 20 ps of setup margin.
     - +18.0 ps
     - 552 (0.91%)
     - A sign-off probe failed slew: an inverter of the patch, placed at
       its region's centre because all its nets reached only new cells,
       drove 356 ps at SS against 320 ps, which our timer read under the
       limit.
   * - 9
     - A new cell whose nets reach only new cells is placed beside the new
       cells already placed; repair aims 15% below the slew limit. This is
       the stage of commit 2f9a9e0.
     - +0.7 ps
     - 532 (0.88%)
     - Sign-off (``signoff run signoff/edec_eco2.toml --record``, out
       ``build/signoff/eco2_record``): SIGNOFF PASS, setup +16.8 ps at SS,
       hold +9.8 ps at FF, 126.99 mW. The stage repeats exactly: a rebuild
       on a fresh build folder gave the same figures. One of its 67 slew
       buffers sat on a scan link of lane 0 that the patch does not reach
       (310 ps at SS on the start, under the limit but over repair's aim).
   * - 10
     - Repair also holds every net that reaches only start cells, SRAMs
       and ports, so it works inside the patch's cones alone. This is the
       stage of commit 38d368d, release 1.2.
     - +0.1 ps
     - 531 (0.88%)
     - Sign-off probe (``--only slack,electrical``, out
       ``build/signoff/eco2_held``): setup +18.1 ps at SS, the scan link's
       slew back at 310.4 ps of 320. The clean release run signed it off
       (``release_1_2.rst``).

The worst setup path in our extraction after runs 9 and 10 runs from lane
0's state register through the packet unit's pop logic into the room count's
``pending[4]`` register (+0.7 and +0.1 ps). Sign-off's own extraction reads
the same path at +16.8 and +18.1 ps. One of the pop's old inverters now also
drives a patch cell at lane 0's column head. No further attempt was made to
widen this margin: the ECO stage's repair keeps every start cell, and the
path's old gates are start cells.
