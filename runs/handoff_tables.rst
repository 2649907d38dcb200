Clock and memory tables of the handed databases
===============================================

The integration notes gave one clock table and called it ``edec_eco2``'s,
while its figures were the baseline ``edec``'s, and they had no figures for
``edec_metal`` and nothing on how much slower a real SS memory could be.
We ran the clock report and a new memory budget on both handed databases
of release 1.4's own run, kept read-only, and generated the tables of
the integration notes from the reports.

What was run
------------

``flow/handoff.mk`` runs both reports on any level's folder without starting
the flow. Each database was read with its own settings, the updated kit's
Liberty and four threads::

    make handoff-all HANDOFF_ROOT=<release 1.4's run> HANDOFF_DIR=build/h_tables

which runs, for ``edec_eco2`` (no settings file) and ``edec_metal`` (the
settings of its base, ``flow/edec_spare.tcl``):

* ``make handoff-clocks``: the clock report (``scripts/clock_report.tcl``)
  at SS, TT and FF on ``final.odb`` with each corner's view SPEF;
* ``make handoff-memory``: ``scripts/memory_budget.tcl`` at SS on
  ``final.odb`` with the SS SPEF of the level's sign-off run
  (``parasitics/SS.spef`` in the run's folder);
* ``make integration-budgets``: ``scripts/handoff_tables.py``, which writes
  the generated tables, and then ``git diff --exit-code`` on them.

The clock reports passed at every corner on both databases. Our timer gives
the same worst setup slack at SS on the sign-off extraction as the sign-off
command (+18.1 ps on ``edec_eco2``, +57.1 ps on ``edec_metal``), so the
budgets are timed as sign-off times the block.

Clock trees
-----------

On ``edec_eco2`` the report gives again the figures of the release 1.3
record (266.0, 200.4 and 164.1 ps), which are 3 to 5 ps above the baseline's
261.4, 197.0 and 161.4 ps that the notes had printed under its name::

    Clock trees at slow, final.odb with edec_slow.spef
         core_clk insertion delay           266.0 ps mean, 237.8 to 295.3 ps
         core_clk skew                      57.5 ps
         core_clk memories                  20, 197.9 to 217.0 ps
    PASS core_clk port registers            199 registers, farthest 27.3 ps from the mean ...

``edec_metal`` has the 1 GHz trees of its base, where each memory is
clocked by a copy of its lane's clock gate and the lane's tree carries its
registers alone. Its registers spread over 30.6 ps instead of 57.5 ps::

    Clock trees at slow, final.odb with edec_slow.spef
         core_clk insertion delay           270.1 ps mean, 261.1 to 291.7 ps
         core_clk skew                      30.6 ps
         core_clk memories                  20, 180.8 to 238.3 ps

Memory budget
-------------

For each memory kind the script takes the worst SS setup path that starts
at its read data and the worst that ends at its inputs. The clock-to-output
still met is the one as timed (218 ps with the 10% derate, 239.8 ps) plus
the first slack, and the setup still met is 50 ps plus the second.

For the scaled case we chose one ratio and one way of applying it. The ratio
is the sum of the standard cell delays at SS over the same arcs at TT on the
five worst paths of each kind and side, 20 paths in all. Each path is timed
again at TT through the same pins and transitions, so the TT delays come
from the kit's Liberty at TT slews. The memories then take that ratio as
their late derate on delay and on checks, in place of 1.10, and every memory
path is timed again. The wires are not scaled, because ASAP7 has one set of
extraction rules. The ratio came out at 1.431 on ``edec_eco2`` and 1.412 on
``edec_metal``, above the 1.33 of the clock trees, because the data paths
are made of small cells whose slews grow at SS::

    cells on 20 memory paths: 12103.6 ps at SS, 8572.7 ps at TT, ratio 1.412
    kind             count      c2q    slack   budget    setup    slack   budget   c2q_ss    slack setup_ss    slack
    fakeram7_64x256     8    239.8     89.7    329.5     50.0    133.3    183.3    307.8      1.1     70.6    112.7
    fakeram_256x64     12    239.8     57.1    296.9     50.0     74.6    124.6    307.8    -10.9     70.6      1.1

Worst slack of the memory paths at SS (ps), with the 10% derate and with the
memories scaled by the ratio:

=============== ======= ============ ============ ============ ============
Database        Memory  From desc    From sym,    Into desc    Into sym,
                derate  memories     hist         memories     hist
=============== ======= ============ ============ ============ ============
``edec_eco2``   1.10    +125.9       +102.5       +105.2       +120.7
``edec_eco2``   1.431   +32.3        +30.4        +83.7        +32.3
``edec_metal``  1.10    +89.7        +57.1        +133.3       +74.6
``edec_metal``  1.412   +1.1         -10.9        +112.7       +1.1
=============== ======= ============ ============ ============ ============

The worst path from the symbol and history memories on ``edec_metal``
(``u_lane1.u_sym.u_mem/rd_out[30]`` to ``u_lane1.token_underrun``) is the
block's worst path, and it misses by 10.9 ps once the memories are scaled.
Only the launching memory's flat arc is on it, so it fails at any ratio
above 1.362 (57.1 ps over 218 ps), and it would keep about +7 ps at the clock
trees' 1.33.
``edec_eco2`` keeps +30.4 ps with its 111 ps longer period. The worst path
into the symbol memories on both databases starts at a descriptor memory
(``u_desc0`` to ``u_sym``'s address), so it pays both memories' scaling.

Checks that must fail
---------------------

``make handoff-memory-test`` runs the memory budget on a SPEF cut at 20 MB,
on a SPEF that is not there, and with a memory kind added to the settings
that the database lacks. Each stopped with an error, on ``edec_eco2``::

    ERROR: .../memory_budget_test/cut.spef could not be read: STA-1670
    ERROR: .../memory_budget_test/none.spef is missing
    ERROR: no instance of fakeram_none in .../edec_eco2/final.odb
    MEMORY BUDGET TEST PASSED

The generator stopped on a level whose reports are missing
(``ERROR: build/h_tables/edec_rev_b/clock_report.log is missing``) and on a
budget cut short (``cannot read the line``).

What was not done
-----------------

``edec_rev_b`` was not built yet (only placed), so its tables are missing.
Once its sign-off run stands, ``make handoff-all HANDOFF_LEVELS="edec_eco2
edec_metal edec_rev_b"`` adds it. The reports were read from release 1.4's
kept run, not from a fresh build. The scaled case is a guess at a real SS
view: the typical view's arcs are flat, and the ratio comes from the cells
on 20 paths. With 1, 5 and 20 paths of each kind and side (a copy of the
script outside the repository) the ratio was 1.429, 1.431 and 1.435 on
``edec_eco2`` and 1.414, 1.412 and 1.419 on ``edec_metal``, which moved
``edec_metal``'s worst scaled slack between -10.9 and -12.4 ps. Hold with
a slower memory and the budgets at TT and FF were not computed. Sign-off
times with its own copies of the sequential Liberty files, whose only change
we found is a ``when`` condition on clock gate arcs, and our timer gave its
worst slack on both databases.
