Hand-off views in a two-copy top
================================

The chip carries two copies of edec and times them from the hand-off views
alone: the abstract ``edec.lef``, one Liberty model a corner
(``edec_slow.lib``, ``edec_typical.lib``, ``edec_fast.lib``) and the hand-off
constraints ``edec.sdc``. We read those views in a small top of two copies, as
the chip will, and held every Liberty arc against the block's own timing at the
same corner. The check is ``scripts/views_check.tcl``, run by
``make views-check``. It ran on the layout with the chains stitched again by
clock leaf and the decoupling fill, commit 76870e9, for the baseline
(``build/edec/final.odb`` with ``build/edec/views``) and for the ECO
(``build/edec_eco/final.odb`` with ``build/edec_eco/views``):

.. code-block:: text

   make views-check LAYOUT_THREADS=4
   make views-check VIEWS_BUILD=build/edec_eco LAYOUT_THREADS=4

The second command takes ``build/kit_update`` for the ECO by itself. The
three corners took 47 s for the baseline and 43 s for the ECO at 4 threads.
Both passed at every corner, and the results are in
``build/views_check/edec`` and ``build/views_check/edec_eco``.

How the check works
-------------------

Each corner takes two sessions of the layout tool. The block's session reads
the kit's LEFs and the corner's kit Liberty, the final database, the hand-off
SDC and the corner's SPEF from the view folder. For the ECO it reads the
updated kit's Liberty copies where they exist, as the ECO's views were made.
It writes the block's figures for every port. The top's session reads the
technology and cell LEFs, ``edec.lef`` and the corner's Liberty model, writes
a top netlist ``edec_pair`` with the instances ``edec_a`` and ``edec_b``,
links it and times the same figures on each copy's pins. The clocks are
shared, and every other port is brought out once a copy with the prefix
``a_`` or ``b_``. The top needs no cells, so it reads no kit Liberty.

Every figure counts from the clock at the block's clock pin, as a Liberty arc
does:

======= =====================================================================
Figure  Meaning
======= =====================================================================
setup   delay from the input to its register, less the capture clock's
        latency, plus the library setup time
hold    capture clock's latency, less the early delay from the input, plus
        the library hold time
late    latest arrival at the output after the clock edge
early   earliest arrival at the output after the clock edge
======= =====================================================================

A port's figure is that of its worst register, and a group's that of its worst
port. In the block's session clock reconvergence pessimism removal is turned
off for the figures, because its credit differs from register to register, and
the worst path by slack would then not always be the largest requirement. The
block's slack figures further down are taken before that, with the credit.

The top's constraints are the hand-off SDC's statements applied to both
copies' ports. The bitstream and token budgets are those of the plan (section
Clocks and resets), the scan ports have 40% of their clock's period, and every
minimum delay is 0:

====================================================== ========= ==============
Ports                                                  Clock     Budget
====================================================== ========= ==============
``bs_valid``, ``bs_data``, ``bs_ready``, ``bs_room``   fab_clk   560 ps
``tokN_credit``, ``tokN_valid``, ``tokN_value``,       core_clk  390 ps
``tokN_ctx``
``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en``     core_clk  444.4 ps
``scan_in[15]``, ``scan_out[15]``, ``scan_en``         fab_clk   500 ps
``core_rst_n``, ``fab_rst_n``                          their own 0 ps, under a
                                                                 1,111 ps
                                                                 maximum delay
====================================================== ========= ==============

The block's budgets count from a reference register inside the block
(``-reference_pin``), which the top cannot name. The top drops the reference
pins and ``set_propagated_clock``, so its clocks stay ideal, and the timer
places each copy's clock pin early by the Liberty's clock tree path. At SS
that is 81.1 ps for a setup capture on fab_clk and 94.1 ps for a hold capture,
the model's minimum and maximum tree path. The derates of the block's memories
name cells that the top does not have and are dropped too. The global 5%
derates stay, because the Liberty's clock-to-output arcs carry none.

Liberty against the block
-------------------------

The tables give the worst figure of each port group in ps, the Liberty's as
the top timed it and the block's own, and their difference (Liberty less own).
The three reset rows are timed under ``set_max_delay`` in the block.

Baseline, ``build/edec``:

====== =================== ========= ======= ======= ====== ======= ======= ====== ======= ======= ======
Check  Ports               Clock     SS                     TT                     FF
------ ------------------- --------- ---------------------- ---------------------- ----------------------
                                         Lib     own   diff     Lib     own   diff     Lib     own   diff
====== =================== ========= ======= ======= ====== ======= ======= ====== ======= ======= ======
setup  ``bs_valid``        fab_clk     211.5   211.1   +0.4   142.5   142.2   +0.3   105.9   105.7   +0.2
setup  ``bs_data``         fab_clk     340.9   340.7   +0.2   227.6   227.5   +0.1   167.6   167.5   +0.1
setup  ``tokN_credit``     core_clk    -40.9   -40.9    0.0   -47.6   -47.6    0.0   -48.3   -48.3    0.0
setup  ``scan_en``         core_clk     99.8    99.8    0.0    75.5    75.5    0.0    63.3    63.3    0.0
setup  ``scan_en``         fab_clk     162.8   162.8    0.0   124.7   124.7    0.0   104.7   104.7    0.0
setup  ``scan_in[14:0]``   core_clk    -61.5   -61.5    0.0   -58.3   -58.3    0.0   -58.0   -58.0    0.0
setup  ``scan_in[15]``     fab_clk      19.9    19.9    0.0     8.7     8.7    0.0     1.1     1.1    0.0
setup  ``core_rst_n``      core_clk   -188.8    56.1 -244.9  -146.5    39.8 -186.3  -122.1    31.3 -153.4
setup  ``core_rst_n``      fab_clk     -22.0    56.4  -78.4   -19.2    40.1  -59.3   -16.9    31.5  -48.4
setup  ``fab_rst_n``       fab_clk     -66.1    12.5  -78.6   -52.3     7.2  -59.5   -42.7     5.9  -48.6
hold   ``bs_valid``        fab_clk      22.7    22.7    0.0    19.2    19.2    0.0    21.5    21.5    0.0
hold   ``bs_data``         fab_clk      31.5    31.5    0.0    29.0    29.0    0.0    26.1    26.1    0.0
hold   ``tokN_credit``     core_clk    189.3   189.3    0.0   147.3   147.3    0.0   125.4   125.4    0.0
hold   ``scan_en``         core_clk    193.5   193.5    0.0   147.2   147.2    0.0   121.1   121.1    0.0
hold   ``scan_en``         fab_clk      -1.1    -1.1    0.0     0.9     0.9    0.0    -2.5    -2.5    0.0
hold   ``scan_in[14:0]``   core_clk    239.2   239.2    0.0   182.3   182.3    0.0   149.5   149.5    0.0
hold   ``scan_in[15]``     fab_clk      32.6    32.6    0.0    29.7    29.7    0.0    29.3    29.3    0.0
late   ``bs_ready``        fab_clk     351.7   351.7    0.0   249.3   249.2   +0.2   189.7   189.7   +0.1
late   ``bs_room``         fab_clk     335.6   335.6    0.0   237.4   237.2   +0.2   180.9   180.7   +0.2
late   ``tokN_valid``      core_clk    738.4   737.9   +0.5   536.5   536.4   +0.1   420.4   420.1   +0.2
late   ``tokN_value``      core_clk    671.6   671.1   +0.5   475.4   475.2   +0.2   363.1   362.9   +0.2
late   ``tokN_ctx``        core_clk    663.1   662.6   +0.6   470.2   469.9   +0.3   358.3   358.1   +0.2
late   ``scan_out[14:0]``  core_clk    553.2   552.7   +0.5   400.0   399.9   +0.1   312.9   312.7   +0.2
late   ``scan_out[15]``    fab_clk     339.3   339.3    0.0   246.5   246.3   +0.2   191.7   191.7    0.0
early  ``bs_ready``        fab_clk     222.4   222.5    0.0   160.2   160.2    0.0   122.0   122.1   -0.1
early  ``bs_room``         fab_clk     180.8   180.9    0.0   131.7   131.9   -0.1   102.4   102.5   -0.1
early  ``tokN_valid``      core_clk    417.9   418.1   -0.2   305.7   305.7   -0.1   241.3   241.4   -0.2
early  ``tokN_value``      core_clk    397.8   398.2   -0.4   293.0   293.3   -0.2   233.0   233.2   -0.2
early  ``tokN_ctx``        core_clk    401.2   401.5   -0.3   296.7   297.0   -0.3   236.5   236.7   -0.2
early  ``scan_out[14:0]``  core_clk    380.1   380.5   -0.4   279.0   279.2   -0.2   222.0   222.2   -0.2
early  ``scan_out[15]``    fab_clk     291.7   292.0   -0.3   210.3   210.5   -0.2   163.6   163.8   -0.1
====== =================== ========= ======= ======= ====== ======= ======= ====== ======= ======= ======

ECO, ``build/edec_eco``:

====== =================== ========= ======= ======= ====== ======= ======= ====== ======= ======= ======
Check  Ports               Clock     SS                     TT                     FF
------ ------------------- --------- ---------------------- ---------------------- ----------------------
                                         Lib     own   diff     Lib     own   diff     Lib     own   diff
====== =================== ========= ======= ======= ====== ======= ======= ====== ======= ======= ======
setup  ``bs_valid``        fab_clk     215.2   214.8   +0.4   144.9   144.7   +0.3   107.6   107.4   +0.2
setup  ``bs_data``         fab_clk     345.9   345.8   +0.2   230.9   230.7   +0.1   169.8   169.7   +0.1
setup  ``tokN_credit``     core_clk    -36.7   -36.7    0.0   -45.0   -45.0    0.0   -46.9   -46.9    0.0
setup  ``scan_en``         core_clk     99.4    99.4    0.0    75.7    75.6    0.0    63.3    63.3    0.0
setup  ``scan_en``         fab_clk     164.4   164.4    0.0   125.9   125.9    0.0   105.7   105.7    0.0
setup  ``scan_in[14:0]``   core_clk    -56.7   -56.7    0.0   -54.6   -54.6    0.0   -55.9   -55.9    0.0
setup  ``scan_in[15]``     fab_clk      24.2    24.2    0.0    11.5    11.5    0.0     3.2     3.2    0.0
setup  ``core_rst_n``      core_clk   -192.0    57.4 -249.4  -148.9    40.7 -189.6  -123.9    32.1 -156.0
setup  ``core_rst_n``      fab_clk     -21.3    57.8  -79.1   -18.8    41.0  -59.8   -16.5    32.3  -48.7
setup  ``fab_rst_n``       fab_clk     -66.1    13.3  -79.3   -52.4     7.6  -60.0   -42.6     6.3  -48.9
hold   ``bs_valid``        fab_clk      21.4    21.4    0.0    18.3    18.3    0.0    20.9    20.9    0.0
hold   ``bs_data``         fab_clk      31.4    31.4    0.0    29.1    29.1    0.0    26.0    26.0    0.0
hold   ``tokN_credit``     core_clk    188.4   188.4    0.0   146.9   146.9    0.0   125.0   125.0    0.0
hold   ``scan_en``         core_clk    197.8   197.8    0.0   150.3   150.3    0.0   123.7   123.7    0.0
hold   ``scan_en``         fab_clk      -1.5    -1.5    0.0     0.6     0.6    0.0    -2.8    -2.8    0.0
hold   ``scan_in[14:0]``   core_clk    243.2   243.2    0.0   185.1   185.1    0.0   151.7   151.7    0.0
hold   ``scan_in[15]``     fab_clk      29.0    29.0    0.0    27.1    27.1    0.0    27.6    27.6    0.0
late   ``bs_ready``        fab_clk     357.6   357.5    0.0   253.1   252.9   +0.2   192.5   192.4   +0.1
late   ``bs_room``         fab_clk     340.9   340.9    0.0   240.9   240.7   +0.2   183.4   183.2   +0.2
late   ``tokN_valid``      core_clk    761.2   760.7   +0.5   552.7   552.6   +0.1   432.4   432.1   +0.2
late   ``tokN_value``      core_clk    691.1   690.6   +0.5   488.5   488.2   +0.2   373.1   372.9   +0.2
late   ``tokN_ctx``        core_clk    682.3   681.7   +0.6   482.7   482.4   +0.3   368.0   367.8   +0.2
late   ``scan_out[14:0]``  core_clk    565.8   565.4   +0.5   408.6   408.5   +0.1   319.5   319.2   +0.2
late   ``scan_out[15]``    fab_clk     346.7   346.7    0.0   252.0   251.8   +0.2   196.0   195.9   +0.1
early  ``bs_ready``        fab_clk     225.6   225.6    0.0   162.4   162.5   -0.1   123.5   123.6   -0.1
early  ``bs_room``         fab_clk     182.6   182.6    0.0   133.0   133.1   -0.1   103.3   103.3   -0.1
early  ``tokN_valid``      core_clk    425.4   425.5   -0.1   311.0   311.1   -0.1   245.5   245.6   -0.1
early  ``tokN_value``      core_clk    405.2   405.7   -0.4   298.4   298.7   -0.2   237.0   237.2   -0.2
early  ``tokN_ctx``        core_clk    408.4   408.7   -0.3   301.8   302.1   -0.3   240.5   240.7   -0.2
early  ``scan_out[14:0]``  core_clk    386.3   386.7   -0.3   283.5   283.7   -0.2   225.4   225.6   -0.2
early  ``scan_out[15]``    fab_clk     298.7   299.0   -0.3   215.2   215.3   -0.2   167.3   167.5   -0.1
====== =================== ========= ======= ======= ====== ======= ======= ====== ======= ======= ======

Every clocked arc agrees with the block to within 0.8 ps at any single port in
the baseline (``tok3_value[30]`` late at SS) and 1.0 ps in the ECO
(``tok1_value[31]`` late at SS). The model errs on the safe side at the
outputs, a little late for the late arrival and a little early for the early
one.

The clock-to-output tables hold delays without the derate, and only the
hand-off SDC's derate makes them agree. A trial of the baseline's top at SS
without the derate statements (a copy of the check outside the project that
leaves them out of the top's SDC) gave 335.0 ps for ``bs_ready``'s late arc,
which is the block's 351.7 ps divided by 1.05. A chip top that keeps its own
5% derate on the copies is therefore right, and one that derates only its own
cells sees the outputs 5% early. The setup and hold arcs were written from
derated paths and take no derate at the top.

The reset arcs differ by the clock latency of the capturing synchronizer,
244.9 ps on core_clk and 78.5 ps on fab_clk at SS. The Liberty counts it as in
every setup arc, while the block times both resets under ``set_max_delay
-ignore_clock_latency`` of one core period. The top's copy of that exception
also ignores the offset of the copy's clock pin, so ``report_checks`` on the
check's top netlist and constraints at SS gave ``a_core_rst_n`` 1,133.0 ps of
slack, against 755.6 ps in a block session with the hand-off SDC and the view
SPEF. The top's reset figure says nothing about the block's reset margin.

Two copies at the top
---------------------

Worst slack in ps at the top's ports, the same for both copies to the last
digit, beside the block's own at its ports:

=========== ======= ====== ====== ====== ====== ====== ====== ====== ======
Database    Corner  Input setup   Input hold    Output setup  Output hold
----------- ------- ------------- ------------- ------------- -------------
\                   top    block  top    block  top    block  top    block
=========== ======= ====== ====== ====== ====== ====== ====== ====== ======
baseline    SS       228.0  143.6   53.5   10.4  261.2  218.2   91.7   80.7
baseline    TT       361.2  270.7   33.3    4.6  386.1  353.9   62.6   54.8
baseline    FF       410.2  338.7   20.8    2.5  459.3  433.7   44.7   37.7
ECO         SS       222.1  136.8   55.6   11.2  243.2  200.4   92.6   81.6
ECO         TT       357.4  265.5   34.5    5.1  373.5  341.2   63.2   55.4
ECO         FF       407.5  335.4   23.0    3.0  450.2  424.3   45.2   38.3
=========== ======= ====== ====== ====== ====== ====== ====== ====== ======

The top's figures are larger for two reasons. The block's worst input setup
at SS is ``scan_en`` on core_clk into the bitstream crossing's registers on
fab_clk, under the crossing's maximum delay of one core period. That path
starts at the core reference register's late latency, and at the top the same
exception leaves 503.8 ps. Among the clocked paths the block's worst is
``bs_data[8]`` into ``u_packet.u_room.bs_room[3]``, 213.5 ps, which the top
gives 228.0 ps.

The rest is where the clock is placed. The block's port paths start from the
reference register's late latency and end at registers clocked early, or the
reverse for hold, with no reconvergence credit across the reference pin. The
top's ideal clocks have no such spread, and the copy's clock pin sits at the
Liberty's tree path. The latencies of the baseline, the Liberty's at zero
input slew:

======= ========= ================== ==================
Corner  Clock     Reference register Liberty tree path
                  late, early (ps)   min, max (ps)
======= ========= ================== ==================
SS      core_clk  298.9, 257.6       256.0, 313.6
SS      fab_clk   95.8, 79.3         81.1, 94.1
TT      core_clk  225.2, 194.9       193.5, 236.6
TT      fab_clk   71.8, 60.0         61.1, 71.0
FF      core_clk  184.2, 160.0       158.2, 193.6
FF      fab_clk   58.5, 49.2         49.8, 58.1
======= ========= ================== ==================

An input's setup slack at the top exceeds the block's by about the reference's
late latency less the tree path minimum, and its hold slack by about the tree
path maximum less the reference's early latency. At SS that is 42.9 and
56.0 ps on core_clk and 14.7 and 14.8 ps on fab_clk, as ``bs_data[8]`` above
shows for setup (14.5 ps). The hold of ``scan_in[15]`` at SS shows it too,
first at the top (``top_paths_slow.rpt``), then in the block
(``own_paths_slow.rpt``):

.. code-block:: text

      0.000    0.000 v edec_a/scan_in[15] (edec)
               0.000   data arrival time

      0.000    0.000   clock fab_clk (rise edge)
    -94.140  -94.140   clock network delay (ideal)
      8.000  -86.140   clock uncertainty
      0.000  -86.140   clock reconvergence pessimism
             -86.140 ^ edec_a/fab_clk (edec)
     32.640  -53.500   library hold time
    ...
              53.500   slack (MET)

      0.000    0.000   clock fab_clk (rise edge)
     79.341   79.341   clock network delay (propagated)
      0.000   79.341 v input external delay
    ...
             143.769   data arrival time

      0.000    0.000   clock fab_clk (rise edge)
     97.819   97.819   clock network delay (propagated)
      8.000  105.819   clock uncertainty
      0.000  105.819   clock reconvergence pessimism
             105.819 ^ u_packet.u_crossing.entries[498]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
     -0.752  105.066   library hold time
    ...
              38.703   slack (MET)

The block's own hold at its ports is thin at FF, 2.5 ps from ``scan_in[13]``
into ``u_packet.g_lane[0].u_fifo.entries[400]`` (3.0 ps in the ECO), where the
top shows 36.1 ps. These port figures come from the hand-off SDC, which has no
driving cell, and sit below the sign-off's, which gives that chain head
11.9 ps at FF in the baseline. A chip top that times the copies with ideal clocks and the budgets
above sees up to 56 ps more margin on core_clk than the block was closed
against, and should not spend it.

The abstract
------------

The abstract now leaves the keep-out open up to M4 for the chip's monitor. The
top's session read it without a warning at every corner, and both levels'
``edec.lef`` files are the same. A one-off session that read the technology
LEF and the baseline's ``edec.lef`` listed the obstructions as the tool holds
them: on M1 to M4 and on LVTN, LVTP, SLVTN and SLVTP two rectangles, (0, 0)
to (285.552, 143.1) and (0, 143.1) to (228.42, 191.16), which leave the
keep-out free, on M5 to M9 the whole die, and none on a via layer. The check's
top places and routes nothing, so the change does not touch its figures.

Failures
--------

The check stops with a message and a non-zero exit when a view is missing or
does not read, when any read raises a warning, when the LEF, the Liberty and
the block disagree on a port, when the Liberty lacks an arc that the block's
timing has (setup and hold of every constrained input, both clock-to-output
figures of every output), when a report is empty or a path in it does not
parse, and when the two copies differ. Three bad view folders showed it on
this layout. They were made in ``build/views_check/bad_new/`` with links to
the baseline's files in ``build/edec``, one with ``edec_slow.lib`` less the
``setup_rising`` group of ``bs_valid``, one without ``edec.lef`` and one with
``edec_slow.lib`` cut at 300,000 bytes, and each was run with
``make views-check VIEWS_BUILD=build/views_check/bad_new/NAME CORNERS=slow``:

============================== ==============================================================
View folder                    Last lines
============================== ==============================================================
``edec_slow.lib`` less an arc  ``no setup arc of bs_valid against fab_clk in copy a``, the
                               same for copy b, and ``VIEWS CHECK FAILED at slow: 2 problems
                               in the views``
no ``edec.lef``                ``VIEWS CHECK FAILED at slow: .../edec.lef is missing or
                               unreadable``
``edec_slow.lib`` cut short    ``VIEWS CHECK FAILED at slow: .../edec_slow.lib did not read:
                               STA-0164``
============================== ==============================================================

Each ended ``make`` with exit code 2.

Not checked
-----------

* The LEF's pin shapes were read but not compared with the layout, only the
  pin names and directions. The obstructions were listed once, as above, and
  not compared with the layout's wires.
* The Liberty tables were held against the block only at zero input slew and
  the 3 fF output load of the budgets. Other table points, pin capacitances
  and limits were not compared.
* Paths that an exception times across the two clocks (``scan_en`` into the
  other clock's registers, the crossing) count in the slack figures but were
  not compared port by port.
* The shift mode, with both clocks at 10 ns, has no views and was not read.
* A top with ``set_driving_cell`` on the copies' inputs was not tried, since
  the views were written without one.
* The top's session does not place or route, so no top has yet used the open
  keep-out in the abstract.

Release 1.1 layout
------------------

The check ran again on the release 1.1 layout (memory clock advance,
placement regions, pins of release 1.0, restitch fix of commit 21bd8e7), with
the same commands, and passed at every corner on both levels. No clocked arc
differs from the block's own timing by more than 0.6 ps at any port
(``bs_data`` setup at SS, both levels). The reset arcs carry the capturing
synchronizer's latency as before (210.3 ps on ``core_clk`` at SS in the
baseline, 214.5 ps in the ECO).

Worst slack in ps at the ports, copy ``a`` of the top against the block, in
the baseline:

====== ============= ============= ============= =============
Corner Input setup   Input hold    Output setup  Output hold
====== ============= ============= ============= =============
SS     255.2 / 159.9 41.3 / 24.2   303.7 / 250.7 107.5 / 67.2
TT     350.9 / 274.8 25.9 / 13.3   418.5 / 381.4 73.7 / 44.2
FF     402.0 / 337.0 16.0 / 5.1    484.9 / 457.2 52.7 / 28.7
====== ============= ============= ============= =============

The ECO's figures lie within 17 ps of these (its input hold at FF is 17.4 and
6.5 ps). The block's own input hold at FF, 5.1 ps, comes from the hand-off
SDC without a driving cell, as before (2.5 ps on the release 1.0 layout), and
the sign-off run with the specified driver gives more.
