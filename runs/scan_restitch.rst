Scan chains by clock leaf, and decoupling fill
==============================================

The layout of commit d3481d5 passed sign-off with 69,190 placed cells, of
which 10,893 were the hold repair's delay cells. The chains were stitched by
location after the first global placement, before any clock tree existed, so
a link often joined two flops on different leaves of the tree. We measured
the hold slack of every flop-to-flop scan link at FF on the clock-tree
database, before repair, with the flow's constraints and placement parasitics:

=========================== ======= ================== ===================
Scan links                  Count   Mean hold slack    Below 15 ps
=========================== ======= ================== ===================
within one clock leaf       6,519   19.0 ps            543
across two clock leaves     6,067   11.5 ps            4,877
=========================== ======= ================== ===================

The mean skew across leaves was zero, so the 7.5 ps lost per link is most
likely the derate on the two branches below their common point, which clock
reconvergence pessimism removal gives back only within a leaf. With the
repair's 15 ps margin most links across leaves got a delay cell, and the
margin decided only how many.

The fix
-------

A new stage, ``flow/scan_restitch.tcl``, runs on the clock-tree database
ahead of repair. It groups the scan flops of each clock by the net on their
clock pin, takes the groups south to north into the same chains (15 on
``core_clk`` with 797 or 798 flops and one of 657 on ``fab_clk``, the ports
unchanged), splits a group only where a chain is full, and walks each chain
west to east through its groups, nearest flop first. It keeps each chain's
head behind its ``scan_in`` buffer and moves only the input of the
``scan_out`` buffer. It traces every chain back from the database and stops
on a flop that is on no chain or on two, on a chain that leaves its clock, or
on unbalanced chains. The chain list of the final netlist is
``restitch_chains.txt``, which the shift simulation of both final netlists
reads (``make signoff``). The first stitch stays, because the placed design
and its shift simulation in CI need chains before the trees exist.

From ``restitch.log``::

  First stitch: 12586 flop-to-flop links, 6067 of them across clock leaves
  core_clk 15 chains, 797 to 798 flops, mean 797.1
  fab_clk  1 chains, 657 to 657 flops, mean 657.0
  12613 scan flops on chains, 751 links across clock leaves (first stitch 6067)

``scripts/hold_histogram.tcl`` on the restitched database against the same
figures on the clock-tree database of d3481d5:

=================== ====================== ====================
Slack before repair SI pins, first stitch  SI pins, by leaf
=================== ====================== ====================
below 0 ps          334                    37
0 to 5 ps           276                    27
5 to 10 ps          1,255                  118
10 to 15 ps         3,569                  1,559
15 to 20 ps         4,878                  7,877
20 ps or more       2,301                  2,995
=================== ====================== ====================

Links within a leaf keep 15 to 20 ps, so with the same 15 ps margin the
repair still buffers the short links at the bottom of that range. We left the
margin at 15 ps, because the signed-off hold (+8.8 ps) is close to the 4 to
6 ps that a top's flat timing can take from a block.

Decoupling fill
---------------

The fill now places the kit's LVT decoupling cells (DECAPx10 down to DECAPx1)
in every gap that one fits and plain fill cells in the rest, after detailed
routing as before. ``make decap-report`` (``scripts/decap_capacitance.py``)
counts them in the final DEF and estimates their capacitance from the kit's
cell netlist. A DECAPx1 holds one n and one p transistor of three fins, the
same pair as INVx1, so a fin is taken at INVx1's input capacitance over its
six fins (107 aF at TT)::

  DECAPx1_ASAP7_75t_L        6581     6     0.64      4.2
  DECAPx2_ASAP7_75t_L        9140    12     1.29     11.8
  DECAPx4_ASAP7_75t_L        4829    24     2.57     12.4
  DECAPx6_ASAP7_75t_L        5902    36     3.86     22.8
  DECAPx10_ASAP7_75t_L      41599    60     6.43    267.6
  decoupling cells 68051, about 318.7 pF

This is an estimate. The gate capacitance of a biased decoupling transistor
is not the switching input capacitance of an inverter, and the Liberty files
have no view of the decoupling cells, so their gate leakage is missing from
the power figures. The sign-off command's drc and lvs passed with them
(lvs traces metal and vias to the cells' pins and extracts no device on
ASAP7). The ECO removes and places the same fill again, with the same result.

Before and after
----------------

Both columns are complete runs of the sign-off command on the baseline
``edec`` (the second one before its figures were recorded again), and the
flow's own reports of the same layouts. Hold cells are counted by
``make hold-report`` (``scripts/hold_cells.py``), which charges a chain of
delay cells to the pins at its far end.

=================================== ================= =====================
Figure                              d3481d5           by leaf, decap fill
=================================== ================= =====================
scan links across clock leaves      6,067             751
hold cells                          10,893            6,834
hold cells ending on scan ``SI``    6,268             2,486
hold cells ending on SRAM pins      3,801             3,740
placed cells (without fill, taps)   69,190            64,953
buffers and delay cells             14,375            10,370
cell area                           9,272.3 um2       8,996.7 um2
sign-off setup, func, SS            +100.6 ps         +99.1 ps
sign-off hold, FF                   +9.6 ps           +8.8 ps
worst hold endpoint                 ``scan_in[13]``   SRAM ``wd_in[74]``
                                    chain head        of ``u_lane0.u_desc1``
routed wire length                  553,064 um        565,718 um
scan chain wire (estimate)          23,755 um         25,483 um
power, workload at TT               128.3 mW          128.3 mW
IR drop, VDD and VSS                1.45%, 1.72%      1.45%, 1.72%
decoupling cells                    none              68,051, about 319 pF
=================================== ================= =====================

The worst hold endpoint moved from a chain head to the write data of a
descriptor memory. The chains are 7% longer in wire, because the walk
through a leaf's group takes short hops that do not line up from group to
group, and routed wire grew by 2.3%. Setup moved by 1.5 ps.

What stays open
---------------

About 3,700 delay cells still sit in front of SRAM inputs, which need about
50 ps of hold at every corner. Clocking the memories later would spare them
but costs the loop's read paths setup, and was not tried. Ordering the groups
of a chain so that each link across leaves runs from a later to an earlier
clock was not tried either.
