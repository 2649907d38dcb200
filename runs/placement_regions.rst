Placement regions
=================

Release 1.0 was placed without regions. Its picture showed each lane's
context map at the south edge under the next lane's descriptor memories, the
table builder spread over the lane 0 and lane 1 columns, and lane cells in
their neighbours' columns. Measured on the release layout rebuilt from its
own scripts (``scripts/region_shares.py`` on the final DEF), lanes 0 to 3 had
44.6, 43.5, 85.9 and 77.8% of their cells in their own columns, and the table
builder 15.5% in the north band.

The regions
-----------

``flow/global_place.tcl`` builds five regions from the placed memories. Each
lane owns its channel, from the core's south edge up to the north band, and
the free part of its column above its descriptor stack, with a 2 um gap to
the memories. The north band starts 2 um above the tallest stack. The lane's
cells, its context map and copy unit included, and the output unit's stream
for that lane join the lane's group. The table builder and the packet unit
join the north band's. The rest of the output unit (947 cells) joins none,
because 95% of its nets run to the four streams or lanes and 25 to the
packet unit.

What the placer honours:

* Global placement places each region on its own and keeps a group's cells
  inside it. It also keeps cells of no group out of every region, whatever
  the region type (inclusive, exclusive and suggested behaved the same).
* Detailed placement does the same: twenty output cells of no group put into
  lane 0's channel were moved 72 to 73 um, out to the south band.
* Buffers that the timed placement adds join the group of their net only in
  part (3,082 did, 4,467 did not), and clock tree and hold cells join none.
  With the regions kept on a copy of the placed design, the clock stage moved
  cells up to 208 um and the repair stopped in legalization, 20,482 sites
  short.
* With regions, the placer's routing estimate read about 41 times its target
  (1.2 without), and the cell swelling that this set off spread each unit
  over its whole region.

So the regions are used for global placement only. The timed pass runs
without routability-driven swelling and adds no cells, and the regions are
removed before the ports are buffered. Nothing holds the cells after that,
but the later legalizations moved no cell out, and the floorplan check holds
the shares on the placed and the final DEF: each lane, context map and stream
at least 90% in its own column, the table builder and packet unit at least
95% in the band. The check was seen to fail on a copy with every fifth lane 1
cell moved into lane 2's channel (lane 1 at 80.0%).

Runs
----

All on the release RTL and memory clocking, with the figures after global
and detailed routing:

============================= ============ ============ =============== ====== ======== ======== ==========================
Run                           Lanes        Table band   Tightest GR     WNS GR Cells    GR wire  Detailed route
============================= ============ ============ =============== ====== ======== ======== ==========================
release, rebuilt              43.5-85.9%   15.5%        121% (3.7%)     +75.2  64,953   709,555  565,718 um, +91.6 ps
regions, routability on       99.9-100%    99.3%        118% (1.4%)     +34.6  63,825   755,008  not run
regions, routability off      99.9-100%    98.6%        119% (1.8%)     +80.9  64,073   669,978  531,039 um, +93.6 ps
regions, 4 um gap             97.7-98.3%   99.1%        117% (1.5%)     +63.9  64,546   660,087  528,047 um, +73.1 ps
============================= ============ ============ =============== ====== ======== ======== ==========================

The tightest-area column gives the router's tightest area and, in brackets,
the share of the die above 100%. None of the runs had overflow. The first
run lost 41 ps of setup to the swelling. The third tested the one congestion
cause found: about 230 hold cells and 231 lane cells crowd lane 0's channel
beside ``u_desc1``, where the release had 101 lane cells. A 4 um gap eased
the tightest area by two points but cost 17 ps at global route and 20 ps
after routing, so the gap stayed at 2 um here. Each comparison rests on one run,
and setup moved by 15 to 20 ps between runs through the repair.

Later, with the memory clock advance in place and the pins fixed where
release 1.0 put them, a 2 um gap left one track of overflow on M6 at lane 2's
descriptor pin edge after repair. The memory clock advance had given back far
more setup than the wider gap costs, so the gap went to 4 um: global route
then ended with no overflow and its tightest area at 114% (1.3% of the die
above 100%), with setup at +90.1 ps at global route and the lanes 98.4 to
98.8% in their columns (``runs/release_1_1.rst``).

Not done: the regions do not hold the clock tree, repair or hold cells, and
the region boxes are derived twice, in the flow and in the check, from the
same settings.
