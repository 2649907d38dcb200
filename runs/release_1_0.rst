Release 1.0
===========

Release 1.0 is commit 6662467. We cloned it afresh beside the working copy,
so that the sign-off command found the locked limits to compare, and ran::

    make signoff SIGNOFF_FLAGS=--release

The run took 39.5 minutes at the pinned thread counts. It synthesized and
laid out the baseline, built the GDS and views, applied the kit update and
ran the ECO stage, then ran the sign-off command on both levels with the
release bars and the project's own checks. Make ended without an error, and
the committed pin tables were equal to the ones that the run generated.

Sign-off
--------

::

  SIGNOFF PASS edec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS edec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks passed against ``runs/signoff.csv``, whose figures came
from the recorded runs on the same layout (commit 76870e9), and the release
run gave the same figures:

=================================== ================== ==================
Figure                              ``edec``           ``edec_eco``
=================================== ================== ==================
setup, worst of both modes          +99.1 ps (SS)      +90.8 ps (SS)
hold, worst of both modes           +8.8 ps (FF)       +10.9 ps (FF)
power, workload at TT               128.3 mW           128.4 mW
IR drop at TT, VDD and VSS          1.45%, 1.72%       1.46%, 1.72%
cell area                           8,996.7 um2        8,996.7 um2
die area                            54,586.1 um2       54,586.1 um2
routed wire                         565,720 um         565,720 um
bench throughput                    0.965 tokens/cycle 0.965 tokens/cycle
=================================== ================== ==================

The worst setup path of the baseline runs from lane 2's symbol memory to its
``token_underrun`` register, and that of the ECO from lane 2's
``head_bits[6]`` to the symbol memory's address. The worst hold of the
baseline is a descriptor memory's write data in lane 0, and that of the ECO a
descriptor memory's address in lane 0.

Own checks
----------

================================== =====================================================
Check                              Result
================================== =====================================================
floorplan targets, placed design   FLOORPLAN CHECK PASSED, and its bad-input test
floorplan targets, final layout    FLOORPLAN CHECK PASSED
equivalence of the netlist         equivalent, with ``scan_en`` at 0
clock report, SS, TT and FF        CLOCK REPORT PASSED at each corner
four-state reset simulation        no unknown control output after reset
ECO check and its bad-input test   PASS, 0 cells changed; the test's bad inputs failed
decoupling report                  68,051 cells, about 318.7 pF (estimate)
ECO loop analysis                  no withdrawn cell in any stage of either level
views check, both levels           VIEWS CHECK PASSED at slow, typical and fast
pin tables                         equal to the committed ``doc/integration_pins.rst``
scan shift, ``edec`` final         16 chains, 256 bits through up to 798 flops
scan shift, ``edec_eco`` final     16 chains, 256 bits through up to 798 flops
================================== =====================================================

What the run leaves unchecked
-----------------------------

DRC ran on 116 of the die's 580 windows, as in every run, and left 86,159
markers in the 16 rules that stock blocks break too. The rtl check is no
full proof for 68 of 41,675 compare points in the status queue, which rest
on 20,000 random cycles. The five mutant survivors are the ones that
``tb/README.rst`` lists. Power, IR drop and every path through the SRAMs rest
on the memories' typical-only models and the assumed 3 mW a memory, so they
are estimates. The ECO changed no instance, so its repair, swap and
incremental routing paths ran without an edit to make.
