Token loops and scan links at the old and the new RC
====================================================

Each lane decodes a token in four core cycles, and two of them start at a
memory: the compare, from the descriptor memories' read data through fifteen
compares to the symbol memory's address, and the symbol cycle, from the symbol
memory's read data to the registers that take the token. The late kit update
raises wire capacitance by 10% on M1 to M3 and 6% on M4 to M7, and the ECO at
the updated kit changed no instance, so its database is the baseline's layout
and only the RC differs between the two levels. We timed the loops at SS and
the scan links' hold at FF on both levels, and counted the withdrawn cells in
every stage of the baseline and in the ECO.

Every figure below is from the layout with the chains stitched again by clock
leaf and the decoupling fill, commit 76870e9 (64,953 placed cells in the
baseline's sign-off run). A short comparison with the previous layout is at
the end.

What was run
------------

``make eco-loops`` runs ``scripts/eco_loops.tcl`` in the layout tool four
times and then ``scripts/withdrawn_cells.py``. We ran it on the main build at
4 threads, in 28 s:

.. code-block:: text

   make eco-loops LAYOUT_THREADS=4

It reads ``build/edec``, ``build/edec_eco`` and ``build/kit_update``, and the
results go to ``build/edec_eco/eco_loops/``. This run replaced the outputs
of an earlier one on the same databases, which were not compared.

========= ============================= ====================================== ==========================
Session   Database                      Parasitics and Liberty                 Constraints
========= ============================= ====================================== ==========================
old setup ``build/edec/final.odb``      ``views/edec_slow.spef``, kit SS       ``edec_func.sdc``
new setup ``build/edec_eco/final.odb``  ``views/edec_slow.spef``, update's SS   ``edec_func.sdc``
old hold  ``build/edec/final.odb``      ``views/edec_fast.spef``, kit FF       ``edec_shift.sdc``
new hold  ``build/edec_eco/final.odb``  ``views/edec_fast.spef``, update's FF   ``edec_shift.sdc``
========= ============================= ====================================== ==========================

The SPEF files are the ones that the views stage extracted for each level, with
the kit's rules for the baseline and the update's ``rcx_patterns.rules`` for
the ECO. The clock trees are propagated, and the derates and uncertainty are
those of the constraints (5% on cells and nets, 10% on the SRAMs). Each
session extracts the database again with the rules of its RC and stops unless
every leg's slack comes out within 0.1 ps of the figure from the given SPEF.
All four printed that the SPEF matches. A session also stops when a SPEF
leaves a loaded driver without parasitics, so a stale or swapped SPEF can't
pass as the other RC. The update's Liberty copies differ from the kit's only
in the don't-use marks of the withdrawn cells, and its ``setRC.tcl`` plays no
part, because every loaded net has extracted parasitics.

For each lane the script reports the worst path of four legs:

* context: any start to the descriptor memories' address pins
  (``u_laneN.u_desc0.u_mem/addr_in``, ``u_desc1`` alike), the loop's first
  cycle;
* compare: ``u_laneN.u_desc*.u_mem/rd_out`` to ``u_laneN.u_sym.u_mem/addr_in``;
* symbol: ``u_laneN.u_sym.u_mem/rd_out`` to the lane's registers;
* value: the hybrid registers (``hybrid_*``, ``extra_bits``, ``token_*``) to
  the lane's registers, the loop's last cycle.

Levels count every cell between the start and the end, hold buffers
included. The wire share is the wire capacitance over all load on the nets
that the path drives.

Compare and symbol legs
-----------------------

Every compare leg starts at ``u_desc0`` (the limits) and ends at the symbol
address, and every symbol leg ends at the lane's ``token_underrun`` register.
Each lane keeps its start and end pins at the new RC except lane 3's symbol
leg, which starts at another read bit. Slack and arrival are in ps, arrival
counted from the launching edge with the clock tree. The hold buffers are
those of the old RC.

Compare (descriptor read data to symbol address):

==== ======================= ========= ========= ====== ========= ========= ====== ============== ============
Lane Path                    Old slack New slack Change Old arr.  New arr.  Levels Hold buffers   Wire share
==== ======================= ========= ========= ====== ========= ========= ====== ============== ============
0    rd_out[211] to addr[5]  128.0     117.7     -10.3  1,222.3   1,237.7   21     2 (130.7 ps)   34.1 / 35.8%
1    rd_out[147] to addr[4]  126.0     114.3     -11.7  1,214.2   1,231.8   23     2 (122.7 ps)   36.3 / 38.2%
2    rd_out[180] to addr[6]  91.4      81.0      -10.4  1,261.4   1,276.5   23     2 (117.8 ps)   37.0 / 38.7%
3    rd_out[211] to addr[2]  129.9     121.0     -8.9   1,231.3   1,245.3   22     3 (136.2 ps)   36.3 / 38.0%
==== ======================= ========= ========= ====== ========= ========= ====== ============== ============

Symbol (symbol read data to the consuming registers):

==== ==================================== ========= ========= ====== ========= ========= ====== ============
Lane Path                                 Old slack New slack Change Old arr.  New arr.  Levels Wire share
==== ==================================== ========= ========= ====== ========= ========= ====== ============
0    rd_out[16] to underrun               108.0     101.0     -7.0   1,246.7   1,258.7   28     36.0 / 37.8%
1    rd_out[21] to underrun               123.5     116.1     -7.4   1,222.2   1,235.3   27     40.5 / 42.1%
2    rd_out[7] to underrun                96.4      87.6      -8.8   1,250.7   1,263.7   26     48.6 / 50.3%
3    rd_out[32] to underrun (new: [41])   102.2     95.5      -6.7   1,239.0   1,250.5   29, 30 31.5 / 33.1%
==== ==================================== ========= ========= ====== ========= ========= ====== ============

The new session prints the changes against the old one's figures:

.. code-block:: text

   2 compare     slack  -10.4 ps, arrival  +15.1 ps, logic  +10.4 ps, levels +0, wire  +0.4 ps, wire share  +1.7 points
   2 symbol      slack   -8.8 ps, arrival  +13.0 ps, logic   +8.5 ps, levels +0, wire  +0.8 ps, wire share  +1.7 points
   3 compare     slack   -8.9 ps, arrival  +14.0 ps, logic   +8.9 ps, levels +0, wire  +0.4 ps, wire share  +1.7 points
   3 symbol      slack   -6.7 ps, arrival  +11.5 ps, logic   +6.4 ps, levels +1, wire  +0.4 ps, wire share  +1.6 points, another path
   design        slack  -10.4 ps

The update costs every memory leg 7 to 12 ps. Of the 11.5 to 17.6 ps of
added arrival, the wires themselves carry under 1 ps. Another 6 to 12 ps come
from the cells, which drive 1.6 to 1.9 points more wire load, and about 5 ps
from the launching side (the clock tree and the memory's read pins), which the
later capture clock gives back. The worst path of the block is lane 2's
compare leg at both RCs (91.4 and 81.0 ps), with lane 2's symbol leg next to
it (96.4 and 87.6 ps). Lane 3, whose stacks stand nearest the keep-out, loses
the least of the four lanes on both legs, and its symbol leg is third at the
new RC.

The loop legs are where the block's setup margin is. Ranked by endpoint, the
first core_clk path that starts at no lane memory has 117.8 ps at the old RC
(``u_table.repeat_left[1]`` to ``u_table.desc_word[224]``) and 102.3 ps at the
new (``u_lane1.head_bits[11]`` to lane 1's symbol address), so every endpoint
below those figures is reached from a lane memory. 30 of the worst 100
endpoints start at a lane's descriptor or symbol memory at both RCs.

The compare legs carry two or three hold buffers right at the symbol memory's
address pins, 118 to 136 ps of delay. They sit behind the multiplexer that
takes the table bus while a build runs, and the memories need 50 ps of hold on
the address (the SRAM Liberty's ``hold_rising`` table), so the bus's short
path into the same pins still needs them after the restitch. A one-off
session of the layout tool on the baseline at FF in functional mode
(``edec_func.sdc``, otherwise the inputs of the old hold session) found every
lane's worst hold path into those pins starting at a ``bus_sym_address``
register, with 18.8 to 27.7 ps of slack. The buffers cost the loop far more
than the update does, and putting them on the bus side of the multiplexer
could win the compare leg margin back.

Context and value legs
----------------------

The two register legs lose about twice as much, but every one of them keeps
130 ps or more at the new RC, against 81 to 121 ps on the memory legs:

==== ============= ============= ====== ============= ============= ======
Lane Context old   Context new   Change Value old     Value new     Change
==== ============= ============= ====== ============= ============= ======
0    182.0         159.1         -22.9  192.5         178.1         -14.4
1    196.0         175.5         -20.5  145.9         130.8         -15.1
2    170.0         147.2         -22.8  179.4         163.8         -15.6
3    190.4         170.7         -19.7  156.5         140.6         -15.9
==== ============= ============= ====== ============= ============= ======

Every context leg starts at the lane's ``recent_value`` register and runs
through the context map to a descriptor address. Its nets are long (13 to
50 ps of wire delay, 52 to 71% of the load is wire), so more of its delay
follows the wire capacitance. It also carries two to four hold buffers, 156 to
324 ps, and the one-off session above found the worst hold paths into those
address pins starting at ``bus_desc_address`` (lanes 0 to 2) or
``cluster_last`` (lane 3). The value legs all end at ``recent_large``, have
short nets (3 to 8 ps of wire delay) and still lose 13 to 16 ps in their
cells, which we have not traced further.

Scan links at FF
----------------

Hold on every scan flop's SI pin (12,613 pins, 16 of them chain heads fed from
``scan_in``) in shift mode at FF, in ps. The same two paths are worst at both
RCs:

====================== ============================================================= ====== ======
Figure                 Path                                                          Old    New
====================== ============================================================= ====== ======
worst over all SI pins ``u_lane1.context_map[526]`` to ``u_lane2.bus_sym_data[51]``  12.1   13.7
worst chain head       ``scan_in[13]`` to ``u_packet.g_lane[0].u_fifo.entries[400]`` 13.0   14.2
SI pins below 5 ps                                                                   0      0
====================== ============================================================= ====== ======

The update moves the distribution up by one to two picoseconds, as the added
capacitance slows the links themselves:

============== ========= =========
Hold slack     Old RC    New RC
============== ========= =========
below 5 ps     0         0
5 to 10 ps     0         0
10 to 15 ps    97        37
15 to 20 ps    7,094     6,939
20 to 30 ps    4,862     5,035
30 to 50 ps    545       585
50 ps or more  15        17
============== ========= =========

Withdrawn cells by stage
------------------------

The update withdraws INVxp33, INVxp67, INVx1, BUFx2 and HB1xp67 in the SLVT
flavour and FAx1, MAJIxp5, MAJx2 and MAJx3 in both flavours that the flow
reads, 13 cells in all. The count script takes the list from the update
script itself and stops if the flow's don't-use list misses one of them. It
reads every component of a DEF and every instance of the netlist and stops on
a line it can't parse or a missing file. Instances include the SRAMs, taps and
fill.

======== ================ ================================== ========= =========
Level    Stage            File                               Instances Withdrawn
======== ================ ================================== ========= =========
baseline synthesis        ``build/edec/synth.v``             51,905    0
baseline scan swap        ``build/edec/scan.def``            57,750    0
baseline placement        ``build/edec/place.def``           63,171    0
baseline clock trees      ``build/edec/clock_tree.def``      63,744    0
baseline scan restitch    ``build/edec/restitch.def``        63,744    0
baseline repair           ``build/edec/repair.def``          69,527    0
baseline global route     ``build/edec/global_route.def``    70,818    0
baseline detailed route   ``build/edec/route.def``           70,818    0
baseline final            ``build/edec/final.def``           192,323   0
ECO      final            ``build/edec_eco/final.def``       192,323   0
======== ================ ================================== ========= =========

The restitch only reconnects SI pins, so it adds no instance. The final count
is mostly fill, and it is far lower than before because the fill now places
decoupling cells up to DECAPx10 ahead of the plain fillers (68,051 decoupling
cells and 53,454 fillers).

Cross-check with the sign-off runs
----------------------------------

The complete sign-off run of the baseline on this layout (``signoff run
signoff/edec.toml``) gives a worst setup of +99.1 ps at SS on lane 2's symbol
leg (``rd_out[1]`` to ``token_underrun``) and lists lane 2's compare leg at
+104.5 ps. We get 96.4 and 91.4 ps on those legs, so our figures sit 2.7 and
13.1 ps lower and put the compare leg first, where the sign-off puts the
symbol leg first. On the compare leg the sign-off's data arrival is 1,248.1 ps
against our 1,261.4 ps. The sign-off command extracts the DEF itself, and the
difference is in that extraction and its delay calculation, not in the
database. Its worst hold at FF is a memory write data pin in functional mode
(``u_lane0.bus_desc_data[74]`` into ``u_lane0.u_desc1`` at +8.8 ps). In shift
mode at FF its worst scan path is the same chain head as ours, at 11.9 ps
where we get 13.0 ps, and our worst link is not among the ten paths of its
report, which end at 14.6 ps. The ECO's sign-off gives +90.8 ps of setup
and +10.9 ps of hold. Our figures therefore show the update's effect and do
not stand in for the sign-off's numbers.

Against the previous layout
---------------------------

The same target on the previous layout, commit d3481d5 (the chains stitched
by location only, plain fill, 69,190 placed cells) gave:

=================================== ================ ================
Figure                              Previous layout  This layout
=================================== ================ ================
instances after repair              73,177           69,527
worst loop leg, old and new RC      93.3, 84.3 ps    91.4, 81.0 ps
worst SI pin hold, old and new RC   11.1, 12.2 ps    12.1, 13.7 ps
SI pins at 15 to 20 ps, old RC      5,029            7,094
SI pins at 20 to 30 ps, old RC      6,732            4,862
=================================== ================ ================

The restitch took 3,650 instances out of the repair. Links within a leaf have
about 19 ps of hold at FF without a delay cell (the plan's Test section), so
the pins gather between 15 and 20 ps, and the worst pin gained a picosecond.
The symbol legs moved by 3 ps at most. The compare legs of lanes 0, 1 and 3
gained 16 to 23 ps, which we have not traced, while lane 2's lost 3 ps and
became the worst path of the block in place of its symbol leg.

What went unchecked
-------------------

The SRAMs have a typical timing view only, which the flow reads at every
corner with a 10% derate (0.90 early, 1.10 late). Every figure of the compare
and symbol legs starts from that estimate of the read access, about 240 ps at
SS, and the update changes no SRAM view, so the memories' own delay does not
move between the two RCs except through the load on their pins.

Not run: the TT corner, where the sign-off's worst path is lane 2's symbol
leg, hold at SS, and hold in functional mode apart from the one-off session
on the symbol and descriptor address pins. The ECO database equals the
baseline's, so these runs measure the RC alone. An ECO that changes cells
would need the runs again on its own database.
