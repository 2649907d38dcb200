Restitch tail on a shared inverter
==================================

The first complete sign-off run on the layout of commit 5e346ce (memory clock
advance, placement regions, pins of release 1.0, 4 um region gap) failed five
checks, while timing, DRC and LVS passed:

.. code-block:: text

   FAIL  gatesim      11 of 22 items passed
           fail final/test=workload: ... BENCH FAIL workload: unexpected status word 00040001
   FAIL  equiv        5 of 6 items passed
           fail registers: 8 of 12695 registers' next states differ from the synthesised
           netlist: u_packet.u_crossing.entries[150], u_packet.u_crossing.entries[20], ...
   FAIL  rtl          5 of 6 items passed
   FAIL  power, ir    (the workload run behind them failed)

The eight registers were bit 20 of each of the bitstream FIFO's eight entries.
In the synthesized netlist they take ``u_packet._04358_``, the output of the
inverter ``u_packet._07521_`` on the QN of ``u_fabric.write_data[20]``. In the
final netlist that inverter's input was on ``write_data[37]``'s QN. The DEF of
each stage shows where it moved: the clock tree database still had
``u_packet._00130_`` (``write_data[20]``) on it, the restitched one had
``u_packet._00147_``.

The setup repair at detailed placement had rebuilt the path from the last
flop of the fab_clk chain to ``scan_out[15]`` from that inverter's output, so
that the functional inverter sat on the scan path. The restitch found each
chain's tail by walking back from the scan_out port through buffers and
inverters to the first flop, and took the first pin after the flop as the
tail. Here that was the inverter's input, which the restitch then connected
to the new chain's last flop. The release 1.0 layout had no such path, and
its sign-off equivalence passed.

The fix
-------

``flow/scan_restitch.tcl`` now takes the scan_out port's own buffer (BUF or
HB) as the tail and connects only its input. The old path behind it loses its
load, and the clean-up removes its buffers back to the first net that has
other loads. The stage also records the driver of every input pin before the
stitch, other than the SI pins and the scan_out buffers' inputs, and stops if
any of them differs afterwards. On the same clock tree database with the old
tail walk, the check stopped the stage:

.. code-block:: text

   ERROR: the restitch changed 4 functional connections:
     {u_packet._07521_/A (u_packet.u_fabric.write_data\[20\]$_DFF_P_/QN became
      u_packet.u_fabric.write_data\[37\]$_DFF_P_/QN)} {rebuffer23950/A ...} ...

With the fix, the stage reports ``Removed 12 buffers and inverters left
without loads`` and ``Functional connections unchanged at 167675 input
pins``. The layout after it has 60,611 cells (59,287 before, where the buggy
tail left part of the old scan_out path in place and a different repair
followed), setup +102.5 ps and hold +11.6 ps in our extraction, and routed
wire of 525,147 um. The scan shift simulation passed on both netlists, as it
had with the fault, because the chains themselves were right.

Not done: the project's own equivalence check covers the synthesized netlist
only, so this fault was seen first by the sign-off command's checks of the
final netlist.
