Spare flops alone on their clock leaf
=====================================

Each spare group holds an SDFHx1 scan flop, clocked from its region's tree
and stitched by the restitch into a chain beside the flops of its own clock
leaf, so that its scan links share the whole clock path and need no hold
cells. On release 1.4's ``edec_spare`` four of the 82 spare flops are the
only sink of their leaf. They belong to groups in the north and south bands,
which take the ungated ``core_clk``, and they stand on the top and bottom
rows, 7 to 28 um from the nearest scan flop, and the tree gave each of them a
BUFx4 of its own. Such a flop can only be linked across leaves. The rule is
therefore stated as built: a spare flop is beside a scan flop of its own leaf
wherever the leaf has another one, and the spare check lists every spare
flop that is alone on its leaf.

The check
---------

The spare check already passed these four and counted them, but named none
of them. It now lists each with its leaf, the number of clock pins on the
leaf, its chain and both chain neighbours, and it fails on an unreadable
chain line, a flop listed twice or a neighbour missing from the database.
We ran it as ``make edec-spare-reach`` does, on the read-only files of
release 1.4's run (``final.odb``, ``final.spef``, ``spare_cells.txt`` and
``restitch_chains.txt``) with ``LEVEL_SETTINGS=flow/edec_spare.tcl``::

    PASS spare_flops_on_leaves    78 of 82 beside a scan flop of their leaf, 4 the leaf's only scan flop
         spare flops alone on their clock leaf, linked across leaves
           flop             leaf                                 sinks chain  before / after
           spare_g61_flop   clknet_leaf_46_core_clk                  1    14  scan_in[14] / spare_g52_flop
           spare_g65_flop   clknet_leaf_62_core_clk                  1    14  u_packet.u_parse.remaining[10]$_DFFE_PP_ / u_packet.u_room.freed_gray[11]$_DFFE_PP_
           spare_g66_flop   clknet_leaf_66_core_clk                  1    14  spare_g57_flop / u_packet.g_lane[2].u_fifo.entries[526]$_DFFE_PP_
           spare_g79_flop   clknet_leaf_95_core_clk                  1     0  spare_g78_flop / u_output.u_stream3.tok_ctx[4]$_SDFFE_PP0P_

Every other line of the report is as in release 1.4's log, and the check
passes. Note that ``spare_g61_flop`` heads chain 14, so the four flops make
seven flop-to-flop links across leaves, not eight.

=============================== ========================= =========================
Spare flop rule                 Before                    After
=============================== ========================= =========================
alone on its leaf               counted                   counted and listed
leaf with other scan flops      must be beside one        must be beside one
chain list unreadable           ignored                   check fails
bad-input cases on the chains   1                         3
=============================== ========================= =========================

The bad-input test (``make edec-spare-reach-test``) has two cases more. In
the first, ``spare_g01_flop``, whose leaf holds other scan flops, is moved in
its own chain from place 145 to place 23, between two flops of other leaves.
The check fails as it must::

    FAIL spare_flops_on_leaves    77 of 82 beside a scan flop of their leaf, 4 the leaf's only scan flop {spare_g01_flop has no neighbour on clknet_leaf_61_u_lane0__02607_}
    SPARE CHECK FAILED: 1 misses

The second adds an unreadable line to the chain list. All 13 cases give the
expected exit and message.

The restitch
------------

A leaf's flops form one run on a chain, except where a chain's capacity cuts
a leaf in two. A cut can leave one flop by itself at the end of one chain or
the head of the next, and release 1.4 has such flops, all ordinary ones (two
on ``edec_spare``, two on ``edec_1g``, one on ``edec``). Had a spare flop been
the one cut off, the check would have failed. The restitch now swaps a
spare flop that a cut would leave by itself with the next flop of its leaf.
The swap acts only on instances named ``spare_*``, and the restitch run again
from release 1.4's clock tree databases of ``edec``, ``edec_1g`` and
``edec_spare`` gave restitch DEFs and chain lists identical to the released
ones. A leaf of two flops that a cut splits cannot be helped this way.

Revision B
----------

``flow/edec_rev_b_spares.mk`` gives ``edec_rev_b`` the same three targets
(``make edec-rev-b-spare-reach``, ``-placed`` and ``-test``), included by
the Makefile after ``flow/edec_rev_b.mk``. On a folder of release 1.4's
``edec_spare`` files they give the results above. On ``edec_rev_b``'s placed
layout the check finds no NAND5 behind the configuration gate, because the
fixed RTL's header decode is a NOR5 four cells up. The check now takes the
decode from the setting ``spare_header_decode`` where the settings give
one, and with ``{NOR5* 4}`` it passes there (``u_packet._07107_``, group g81
at 1.89 um).

Not checked
-----------

The swap in the restitch has run only on made-up leaf groups, because no
released layout has a spare flop at a cut. The routed checks of
``edec_rev_b`` wait for its routed build, and its placed check fails until
its settings name the NOR5 decode.
