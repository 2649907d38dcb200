Nannyberry-EDEC interface
=========================

This is what the block's neighbours and its testbench see: the ports, the
packets on the bitstream input, the tokens on the four output streams, and what
each reset does. The read DMA on the fabric clock sends typed 64-bit packets.
The block builds canonical prefix codes from the table packets and decodes up
to four image groups at once, one per lane, into four credit-based token
streams for the coefficient reconstruction block.

This is the behaviour of revision C (``edec_rev_c``), the database that
chips take. The other levels differ from it where the design review's DR-35
to DR-38 say, the levels without the error mask fix also in DR-15, and
``edec`` and ``edec_eco`` in the barrier rule below.

Ports
-----

All inputs are sampled on the rising edge of their clock. Every output is
driven from a register of its clock (``scan_out`` once the chains are
stitched), and three of them then pass through a gate that holds them low
while their side's port block is high:

=============== =============================== ==================
Output          Register                        Held low by
=============== =============================== ==================
``tokN_valid``  stream N's send register        the core block
``bs_ready``    the input's ready register      the fabric block
``bs_room[n]``  lane n's room register          the fabric block
=============== =============================== ==================

The core block is the output of the core reset's synchronizer, which
``core_rst_n`` sets at once and which falls on the second ``core_clk`` edge
after the release, so the core reset pin stops the token streams without
waiting for a clock edge. The token receiver shares the core reset.

The fabric block is the OR of three ``fab_clk`` registers. The fabric reset's
synchronizer, which ``fab_rst_n`` sets at once, stops the input without
waiting for an edge, because the read DMA is reset with the fabric. The read
DMA is not reset with the core, so a core reset reaches the input only at
``fab_clk`` edges. A synchronizer in the fabric domain, which ``core_rst_n``
sets at once, catches a pulse of any length, and a ``fab_clk`` register takes
it from there. A third register keeps the block up until the core's reset
request has been seen on the fabric side. So after ``core_rst_n`` falls,
``bs_ready`` and ``bs_room`` change only at ``fab_clk`` edges, and they are
low from the fourth edge at the latest (from the second, unless the register
misses the first edge). The other outputs come straight from their registers.

===================== ===== ========= ======= ====================================================
Port                  Dir   Clock     Edge    Meaning
===================== ===== ========= ======= ====================================================
``fab_clk``           in              north   fabric clock, 800 MHz
``fab_rst_n``         in              north   fabric reset, active low, asynchronous assertion
``bs_valid``          in    fab_clk   north   a bitstream word is offered
``bs_data[63:0]``     in    fab_clk   north   the word
``bs_ready``          out   fab_clk   north   the block takes the word at this edge if valid
``bs_room[3:0]``      out   fab_clk   north   lane n's FIFO has room for one more group packet
``core_clk``          in              west    core clock, 900 MHz, asynchronous to fab_clk
``core_rst_n``        in              west    core reset, active low, asynchronous assertion
``tokN_valid``        out   core_clk  south   stream N sends a token in this cycle (N = 0 to 3)
``tokN_value[31:0]``  out   core_clk  south   the token's value
``tokN_ctx[7:0]``     out   core_clk  south   its context, 254 for an end marker, 255 for status
``tokN_credit``       in    core_clk  south   the receiver returns one credit to stream N
``scan_en``           in    both      west    scan shift enable, 0 in functional mode
``scan_in[15:0]``     in    both      west    scan chain inputs (chains 0 to 14 core_clk, 15 fab_clk)
``scan_out[15:0]``    out   both      east    scan chain outputs
===================== ===== ========= ======= ====================================================

A word moves on the bitstream input at a ``fab_clk`` edge where ``bs_valid``
and ``bs_ready`` are both high. ``bs_ready`` never depends on ``bs_valid`` in
the same cycle. The DMA may change ``bs_data`` whenever no transfer happens.

``scan_out`` is low until the chains are stitched. ``scan_in`` is ignored in
functional mode.

Bitstream packets
-----------------

Every packet starts with a header word, followed by ``length`` payload words.

=========== ========================= ===================================================
Bits        Field                     Meaning
=========== ========================= ===================================================
3:0         ``type``                  1 configuration, 2 table, 3 group data, others unknown
5:4         ``lane``                  group data: the lane
6           ``first``                 group data: first packet of a group
7           ``last``                  group data: last packet of a group
19:8        ``length``                payload words that follow the header (0 to 4095)
27:20       ``start_context``         group data with ``first``: context of the first token
63:32       ``value_count``           group data with ``first``: values in the group
=========== ========================= ===================================================

A configuration packet carries its fields in the header, and its ``length`` is
normally 0. Payload words of a configuration packet are read and ignored.

=========== ========================= ===================================================
Bits        Field                     Meaning
=========== ========================= ===================================================
23:20       ``lane_enable``           one bit per lane
34:24       ``distance_limit``        largest LZ77 distance allowed (values above 1,024 act as 1,024)
47:40       ``error_mask``            bit k suppresses status words of code k + 1
=========== ========================= ===================================================

After a core reset the lanes are disabled, the distance limit is 1,024 and the
mask is 0. Each status word is judged by the mask in force when the packet
that raised it was taken (for the word of a fabric reset, when the reset
came), so a configuration changes the mask only for words raised after it.

A group-data packet holds 1 to 4 payload words. Its ``length`` outside that range,
or an unknown ``type``, makes a bad packet (status code 5). A bad packet's
payload words are read and dropped, and nothing else changes. A group is the
packets of one lane from one with ``first`` to one with ``last`` (the same
packet may have both). Its bitstream is the concatenation of its payload words.
Bit ``b`` of payload word ``k`` is stream bit ``64 k + b``.

A bad length is judged first. Group data is then refused (status code 6,
payload dropped) when its lane is disabled, when the tables are invalid (after
a core or fabric reset, or after a failed build), when a packet without ``first`` finds no open group on its lane,
or when a packet with ``first`` finds the lane's last group still open (no
``last`` seen). A refused packet opens no group, so no end marker follows it
and no barrier waits for it.

Configuration and table packets are barriers. Each waits at the head of the
input until every group that was opened has ended, that is, until its lane has
queued the end marker. A marker that withheld credits hold back may leave
after tokens of later groups on other streams. Group data behind a table
packet waits until the build has ended. The DMA must not
place a barrier between the first and last packets of a group, since that
barrier would then wait for ever. Otherwise packets are taken in arrival
order. A group-data packet waits at the head of the input only until its
lane's FIFO has room for it.

The rule above holds for the levels ``edec`` and ``edec_eco`` (releases 1.0 and
1.1). From release 1.2 (level ``edec_eco2``) a barrier no longer waits for ever
on a malformed stream, as the next subsection describes.

Barrier with an open group (release 1.2, ``edec_eco2``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group is open on a lane from the packet with ``first`` that the block takes
until the packet with ``last``. A configuration or table packet that reaches the
head of the input while groups are open cuts them, on every such lane at once,
and then waits as before until every group that was opened has ended.

* The cut ends the group's data: the group's bitstream is the payload words
  taken before the barrier. The lane decodes them as usual. When a token needs
  bits beyond them, the group stops with status code 8 (group cut, lane in bits
  9:8) and that token is not sent; the end marker has bit 31 set and bits 30:0
  the number of values sent.
* A cut group that has sent ``value_count`` values before it needs a missing
  bit ends normally: end marker with bit 31 clear and no status word.
* Any other stop (codes 2, 4, 7) keeps its own code.
* The lane's open state is cleared by the cut. Later packets of the cut group
  (without ``first``) are refused with code 6, and a packet with ``first``
  opens a new group.
* Groups that the lane received whole before the cut, and the groups of other
  lanes, are not changed. A stream that keeps the rule above decodes exactly as
  it does on ``edec`` and ``edec_eco``.
* A code-8 status word is judged by the error mask in force before the
  barrier's own configuration is taken, since the barrier waits for the cut
  group's end marker and the status word enters the status queue before it.
* A fabric reset after the cut aborts the cut group like any other (code 7)
  while the group still decodes. A cut group that has already stopped with
  code 8 keeps that code.
* A cut takes one entry of each cut lane's FIFO, which no group packet
  reserved, so ``bs_room`` is not changed by it. The cut waits at the head until
  every cut lane's FIFO has room for that entry.
* After a fabric reset, a barrier also waits until every lane has ended the
  groups that the reset aborted. A group opened after the reset therefore
  never meets an end marker or a flush from before it.

Lane room
~~~~~~~~~

Each lane's FIFO holds 8 entries. A group packet takes one entry a payload word
and one more for the group start when ``first`` is set, so at most 5.
``bs_room[n]`` is high while the entries reserved by lane n's group packets
accepted at the input, less those freed in the core clock domain and seen
through the synchronizers, are at most 3. It changes in the cycle after a
header is accepted, so a DMA that decides each group packet on ``bs_room``
sampled after its previous header never waits on a full lane FIFO. The DMA
should pick among the lanes with room, in proportion to their compressed
sizes. ``bs_room`` is advisory: ignoring it costs throughput, never order.
Bad packets reserve nothing, and refused packets free their entries when they
are dropped.

Table packets
-------------

A table packet's payload is a bitstream in the same bit order as group data.
Fields are read least significant bit first. Prefix code words are read first
bit first, so the first bit read is the most significant bit of the canonical
code word, as in the Brotli compressed data format, section 3.1.

=============================== =========== ============================================================
Field                           Bits        Meaning
=============================== =========== ============================================================
``num_clusters``                6           clusters less one (1 to 64 clusters)
``context_last``                8           last context in use (below ``NUM_CONTEXTS``)
``cluster`` of each context     6 each      for contexts 0 to ``context_last``
``lz77_enable``                 1
``lz77_min_symbol``             16          only with ``lz77_enable``: first length symbol
``lz77_min_length``             8           only with ``lz77_enable``: added to every length
``lz77_length_config``          10          only with ``lz77_enable``: hybrid-integer configuration
``lz77_distance_cluster``       6           only with ``lz77_enable``: cluster of distance tokens
each cluster, in order:
``hybrid_config``               10          split exponent (4), msb_in_token (3), lsb_in_token (3)
``alphabet``                    1, 4, n     0: one symbol. 1: nbits (4), then n = nbits bits, size 1 + 2^nbits + n
prefix code                                 only for an alphabet of two or more (Brotli compressed data format, section 3.4 or 3.5)
=============================== =========== ============================================================

A hybrid-integer configuration is read as split exponent first (4 bits),
then msb_in_token (3 bits), then lsb_in_token (3 bits). Context entries beyond
``context_last`` read as cluster 0. The rest of the packet after the last
cluster is padding and is ignored.

Prefix codes follow the Brotli compressed data format, sections 3.4 (simple)
and 3.5 (complex), with these choices:

* ``ALPHABET_BITS`` is the bit length of ``size - 1`` (8 for 256 symbols).
* The code-length code's lengths use the fixed code of section 3.5. In read
  order, 0 is ``0 0``, 3 is ``0 1``, 4 is ``1 0``, 2 is ``1 1 0``, 1 is
  ``1 1 1 0`` and 5 is ``1 1 1 1``.
* A code-length code with exactly one nonzero length is complete. That
  code-length symbol is then read with zero bits.
* Codes 16 and 17 repeat as in section 3.5, including the extended count of
  consecutive repeats, and the previous nonzero length starts at 8.
* Reading a complex code stops when the symbol space (32,768) is used up or the
  alphabet ends. The space must then be exactly used. A length that over-uses
  the space also stops the reading, and the build fails with reason 1.
* A code with one symbol (a simple code with NSYM = 1, or an alphabet of one)
  has code length 0 and consumes no bits when decoded.
* Canonical code words are assigned by increasing length, then increasing
  symbol, starting at 0 (the DEFLATE compressed data format, section 3.2.2).

The build fails with status code 1 on the first fault, and the tables stay
invalid until a later table packet builds without one. A fault found before the
first cluster is reported with cluster 0. A simple code's symbols are checked
against the alphabet as they are read, and for repeats right after the last
one, before the tree-select bit is read. So symbols 3, 3, 25, 1 in an alphabet
of 20 fail with reason 4, at the 25. At the end of each cluster's code,
completeness is checked before capacity.

====== ============= ==================================================================================
Reason Name          Cases
====== ============= ==================================================================================
1      incomplete    a code with unused or over-used space, a simple code with a repeated symbol
2      capacity      more than 1,024 coded symbols in all clusters (a one-symbol code counts as one)
3      truncated     the payload ended before the last cluster's code
4      field         context_last at or above NUM_CONTEXTS, a cluster or distance cluster beyond
                     num_clusters, msb_in_token + lsb_in_token above the split exponent, a simple
                     code's symbol at or above the alphabet size, or a repeat beyond the alphabet
====== ============= ==================================================================================

A build that succeeds ends, with the tables valid, at most
``129 W + 17 S + 134 C + 114`` ``core_clk`` cycles after the later of two
cycles: the one in which the packet's last word is taken at the port, and the
one in which the packet leaves the head of the input. Here W is the payload's
words, S its coded symbols as reason 2 counts them, and C its clusters. For
example, a table of 11 words with 195 coded symbols in 4 clusters ends within
5,384 cycles. A build that fails ends within the same bound counted up to its
fault, except where a code-length code with one nonzero length reads its
symbols with zero bits. Such a build then walks the alphabet at up to two
cycles a symbol before it fails (131,072 cycles for 65,536 symbols).

Decoding
--------

Each lane decodes its group's bitstream into ``value_count`` values.

The context of a token is ``start_context`` for the group's first token, and
afterwards ``min(v, context_last)``, where ``v`` is the last value that the
group sent. A ``start_context`` above ``context_last`` is taken as
``context_last``. The context selects a cluster through the context map, and
the cluster selects the prefix code and the hybrid-integer configuration.

A token is a symbol read with the cluster's prefix code, followed by the
symbol's extra bits. With split exponent ``s``, msb_in_token ``m`` and
lsb_in_token ``l``, a symbol ``t`` below ``2^s`` is the value itself. Otherwise::

    n     = s - (m + l) + ((t - 2^s) >> (m + l))
    low   = t & (2^l - 1)
    high  = 2^m | ((t >> l) & (2^m - 1))
    value = (((high << n) | extra) << l) | low        extra = the next n stream bits

When ``m + 1 + n + l`` exceeds 32 the value does not fit, and the group stops
with status code 4. This is decided from the symbol alone, ahead of any
underrun of its extra bits.

With ``lz77_enable`` set, a symbol at or above ``lz77_min_symbol`` is a copy
length instead of a value. Its length is the hybrid integer of
``t - lz77_min_symbol`` under ``lz77_length_config``, plus ``lz77_min_length``.
The next token is always a distance token, whatever its symbol, read with ``lz77_distance_cluster``'s code
and configuration, and its value plus 1 is the distance ``d``. The copy sends
the group's values from ``d`` positions back, one at a time, so a copy may
overlap itself (``d = 1`` repeats the last value). Copied values carry the
length token's context. A distance above the configured limit, or above the
number of values that the group has sent, stops the group with status code 2
before any value of that copy is sent.

The group ends normally when it has sent ``value_count`` values, even in the
middle of a copy. A group whose next token needs bits beyond its last payload
word stops with status code 3, and that token is not sent. Bits left after the
last value are padding.

When a group ends, its lane sends the end marker on its own stream: context
254, value bit 31 set if the group stopped on an error or was aborted, and bits
30:0 the number of values it sent. The lane then drops what is left of the
group's data.

Token streams
-------------

A token moves on stream N in every ``core_clk`` cycle where ``tokN_valid`` is
high. The stream may send only while it holds a credit, and each token takes
one. The receiver returns a credit with one cycle of ``tokN_credit`` high for
each entry it frees. Its depth is 8, so each stream starts with 8 credits after
a core reset. Credits beyond 8, and credits during a core reset, are ignored.
A credit is beyond 8 when the receiver holds no token at the edge that samples
it. A token that moves at that edge is not yet held.

Status words
------------

Status words leave on stream 0 with context 255, between lane 0's tokens. Their
order against tokens on any stream is free. Status words of one source (the
packet unit, the table builder, or one lane) leave in the order they were
raised. Words of different sources may leave in any order.

====== ==================== ========================================================
Code   Name                 Cause
====== ==================== ========================================================
1      table error          a build failed (cluster and reason given)
2      distance error       an LZ77 distance beyond the limit or the group's start
3      underrun             a token needs bits beyond the group's data
4      value overflow       a hybrid integer wider than 32 bits
5      bad packet           an unknown type, or group data of 0 or more than 4 words
6      group refused        see Bitstream packets
7      group aborted        a fabric reset ended an open group
8      group cut            a barrier cut the group, and a token needed bits
                            beyond its data (release 1.2, ``edec_eco2``)
====== ==================== ========================================================

=========== =====================================================
Bits        Field
=========== =====================================================
7:0         code
9:8         lane (codes 2, 3, 4, 6, 7, 8)
15:10       cluster (code 1)
19:16       reason (code 1) or packet type (code 5)
31:20       zero
=========== =====================================================

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in
their own domain. At power-up both must be asserted, each for at least two
cycles of its clock with the clock running. A core reset is held inside the block for at least four
``core_clk`` cycles, and every lane's clock runs while it is held. No port takes
a transfer while the logic behind it is in reset: ``bs_ready`` and
``bs_room`` are low, ``tokN_valid`` is low, and credits are ignored. Either
reset empties both ends of the bitstream crossing, and each end leaves reset
only after the other end has seen it, so a pulse of any length resets both.
``bs_ready`` rises within 16 cycles of the slower clock after the later of the
two releases.

A core reset alone clears all decoding state, the configuration and the
tables. The input may still take words at the first three ``fab_clk`` edges
after ``core_rst_n`` falls (see Ports). Every word taken before the fabric
block rises, a header included, belongs to what the fabric end drops, and none
of it reaches the core. The fabric end then drops the rest of the packet that
it was receiving, with ``bs_ready`` high, and takes the next header as a
header. A DMA that starts a new stream after a core reset must therefore wait
until ``bs_ready`` has been low, or its first words can be dropped with the
old packet.

A fabric reset alone resets the read DMA with it, which starts again at a
packet header. In the core domain it aborts every group that has not ended,
including groups whose data still wait in a lane FIFO (status code 7 and an
end marker with bit 31 set), empties the lane FIFOs, ends a table build in
progress (status code 1, reason 3) and marks the tables invalid, so group data
is refused until a table packet builds. The configuration is kept. A packet
that has not been taken when the reset reaches the core, a barrier waiting at
the head included, is dropped, so software sends its configuration again after
a fabric reset.

A group that has already ended keeps its end at a fabric reset, even when the
packet with ``last`` has not been taken. A group that has sent all its
``value_count`` values ends normally, and one that has stopped with status
code 2 or 4 keeps that code. It gets no code-7 word and no second end marker,
and an end marker that withheld credits still hold back leaves as usual. For
example, a group of 30 values whose first packet holds them all ends with
marker ``0000001e`` before its last packet comes, and a fabric reset then
changes nothing for it. A group whose values have all been decoded while
withheld credits still hold some of them back may end either way, normally or
aborted with code 7.

Where requests meet
-------------------

* Table writes and lane reads share the table memories' single ports. They
  never meet, because a table packet is a barrier.
* The builder keeps each cluster's symbol list in lane 0's history memories.
  No lane decodes during a build, so the scratch never meets a copy.
* A copy that reads a value still held for writing to the history (distance 1
  or 2) gets it from the write-combining register. The result equals a read
  after the write.
* A status word and a token of lane 0 that are ready in the same cycle may
  leave in either order.
* Group packets of different lanes keep their arrival order at the input, and
  each lane's data reach it in arrival order.
