Runs
====

One row a run that reached a stage worth recording. Setup slack is at the SS
corner with 5% derates (10% on the SRAMs) and the specified uncertainty, with
ideal clocks before the clock tree. For the sign-off rows, slack is the sign-off
command's worst over both modes and all corners (fab_clk passed with margin),
hold is its worst at FF, and the DRC count is the markers of rules that stock
blocks do not break. Area is standard cells (without fill) plus the 20,876 um2
of macros. The sign-off run marked as failed met timing but failed the
equivalence and gate simulation checks (``restitch_tail.rst``). The rows of
the functional ECO of release 1.2 (``eco2_attempts.rst``) give our own
extraction's worst setup slack at SS after the ECO stage's routing, except the
sign-off row; runs 6 and 8 failed sign-off probes (equivalence and slew).
The edec_1g rows before its sign-off give our own extraction at SS after
detailed routing, at the 1.0 ns core clock and the updated RC; the trial's
sign-off run was stopped after 24 checks had passed, timing among them
(``edec_1g_trial.rst``). The first full sign-off of the level's build failed
power and IR, whose workload named the bench run without its 1.0 ns period,
and the record check, for want of a recorded run; the recorded run passed. The edec_spare
rows before its sign-off give our own extraction at SS and hold at FF after
detailed routing (``spare_cells.rst``), and the edec_metal row our own
extraction at SS after the ECO's routing (``metal_eco.rst``). Their sign-off
rows give hold at TT, the worst corner there. The edec_rev_b rows before its
sign-off give our own extraction at SS and hold at FF after the routed hold
pass, or after detailed routing where the build had no pass yet
(``routed_hold_pass.rst``); the DRC column there is the router's check of
the whole layout. Its sign-off rows give hold at FF, its worst corner. Its first sign-off run
failed the record check alone, for want of a recorded row; the recorded run
passed. The edec_rev_c rows are timed with the SRAMs derated 1.6 (its own
constraints): before its sign-off our own estimate or extraction at SS, and
hold at FF after the routed hold pass (``revision_c_closure.rst``). Its
first recorded sign-off run had the bench before the exact case, and the
second the released bench. The three ``tables`` rows are the sign-off runs
of the released databases that the clock and memory tables were generated
from before the release run. The two "1.6 flow again" rows are release
1.6's run repeated on a fresh clone of 12760b3 for its phase times; both
failed the lock check alone, because the lock now holds release 1.7's
limits, and the run stopped there (``release_1_7.rst``). The
edec_rev_c_900 rows time revision C's database at 1.111 ns. The tables of
edec_eco2, edec_metal and edec_rev_b before release 1.7's run came from
sign-off runs of the parasitics check alone, which have no row. The
"port mends" rows are revision C laid out again from its mended RTL
(``port_mends.rst``): the flow's own extraction at SS and hold at FF on the
final database with the router's check of the whole layout, then the
recorded sign-off runs at both grades, which are the figures in the
README.

=============================== ============ ============= ============ ====== ========= ===== ======Run                             Stage        core_clk WNS  fab_clk WNS  TNS    Hold      Overf DRC   Area (um2)
=============================== ============ ============= ============ ====== ========= ===== =============
first placement (128 contexts)  placement    +120.5 ps     +306.5 ps    0      n/a       n/a   n/a   30,113
sized placement (96, gates)     placement    +98.8 ps      +302.5 ps    0      n/a       n/a   n/a   29,424
first full pass (first grid)    sign-off     +68.2 ps      pass         0      +3.5 ps   0     122   29,868
second full pass (new grid)     sign-off     +85.7 ps      pass         0      +13.6 ps  0     0     30,392
hold margin 10 ps (trial)       detail route +37.7 ps      +245.0 ps    0      +5.3 ps   0     n/a   29,902
hold margin 15 ps               sign-off     +100.6 ps     pass         0      +9.6 ps   0     0     30,148
ECO at the updated kit          sign-off     +92.3 ps      pass         0      +10.8 ps  0     0     30,148
chains by leaf, decap fill      sign-off     +99.1 ps      pass         0      +8.8 ps   0     0     29,872
ECO of the same layout          sign-off     +90.8 ps      pass         0      +10.9 ps  0     0     29,872
release 1.0, edec (clean)       sign-off     +99.1 ps      pass         0      +8.8 ps   0     0     29,872
release 1.0, edec_eco (clean)   sign-off     +90.8 ps      pass         0      +10.9 ps  0     0     29,872
regions, routability on         global route +34.6 ps      n/a          0      n/a       0     n/a   n/a
regions, routability off        detail route +93.6 ps      n/a          0      n/a       0     n/a   n/a
regions, 4 um gap (trial)       detail route +73.1 ps      n/a          0      n/a       0     n/a   n/a
memory advance (trial)          global route +124.4 ps     +228.0 ps    0      n/a       1     n/a   29,575
advance and regions             global route +82.5 ps      +233.8 ps    0      n/a       0     n/a   29,671
latency planned, pins moved     sign-off     +118.4 ps     pass         0      +12.1 ps  0     0     29,656
pins fixed, 2 um gap            global route n/a           n/a          n/a    n/a       1     n/a   n/a
4 um gap, sign-off failed       sign-off     +118.7 ps     pass         0      +13.1 ps  0     0     29,465
restitch tail fixed             sign-off     +109.5 ps     pass         0      +8.5 ps   0     0     29,575
ECO of that layout              sign-off     +103.4 ps     pass         0      +9.7 ps   0     0     29,576
release 1.1, edec (clean)       sign-off     +109.5 ps     pass         0      +8.5 ps   0     0     29,575
release 1.1, edec_eco (clean)   sign-off     +103.4 ps     pass         0      +9.7 ps   0     0     29,576
functional ECO run 1            ECO route    +37.4 ps      n/a          n/a    n/a       n/a   n/a   n/a
functional ECO run 2            ECO route    -50.9 ps      n/a          n/a    n/a       n/a   n/a   n/a
functional ECO run 3            ECO route    -17.1 ps      n/a          n/a    n/a       n/a   n/a   n/a
functional ECO run 4 (1.03%)    ECO place    n/a           n/a          n/a    n/a       n/a   n/a   n/a
functional ECO run 5            ECO route    +25.8 ps      n/a          n/a    n/a       n/a   n/a   n/a
functional ECO run 6, failed    ECO route    +53.4 ps      n/a          n/a    n/a       n/a   n/a   n/a
functional ECO run 7            ECO route    -2.9 ps       n/a          n/a    n/a       n/a   n/a   n/a
functional ECO run 8, failed    ECO route    +18.0 ps      n/a          n/a    n/a       n/a   n/a   n/a
functional ECO run 9            sign-off     +16.8 ps      pass         0      +9.8 ps   0     0     29,621
functional ECO run 10 (probe)   sign-off     +18.1 ps      n/a          0      n/a       n/a   n/a   29,621
release 1.2, edec (clean)       sign-off     +109.5 ps     pass         0      +8.5 ps   0     0     29,575
release 1.2, edec_eco (clean)   sign-off     +103.4 ps     pass         0      +9.7 ps   0     0     29,576
release 1.2, edec_eco2 (clean)  sign-off     +18.1 ps      pass         0      +9.8 ps   0     0     29,621
edec_1g trial, released clocks  detail route +62.2 ps      +223.7 ps    0      +7.3 ps   0     n/a   29,653
edec_1g trial (stopped)         sign-off     pass          pass         0      pass      0     n/a   29,653
edec_1g gate copies, ICGx2      detail route +49.3 ps      +224.3 ps    0      +8.5 ps   0     n/a   29,687
edec_1g copies sized for slew   detail route +43.4 ps      +228.2 ps    0      +11.6 ps  0     n/a   29,836
edec_1g scan tree, constants    detail route +70.4 ps      +175.9 ps    0      +11.4 ps  0     n/a   29,675
edec_1g repeater for far feeds  detail route +70.4 ps      +157.2 ps    0      +8.2 ps   0     n/a   29,620
edec_1g sign-off, 3 failed      sign-off     +74.3 ps      pass         0      +9.6 ps   0     0     29,620
edec_1g sign-off, recorded      sign-off     +74.3 ps      pass         0      +9.6 ps   0     0     29,620
release 1.3, edec (clean)       sign-off     +109.5 ps     pass         0      +8.5 ps   0     0     29,575
release 1.3, edec_eco (clean)   sign-off     +103.4 ps     pass         0      +9.7 ps   0     0     29,576
release 1.3, edec_eco2 (clean)  sign-off     +18.1 ps      pass         0      +9.8 ps   0     0     29,621
release 1.3, edec_1g (clean)    sign-off     +74.3 ps      pass         0      +9.6 ps   0     0     29,620
edec_spare, 72 groups           detail route +48.0 ps      n/a          0      n/a       0     n/a   n/a
edec_spare, 77 groups           detail route +32.4 ps      n/a          0      n/a       0     n/a   n/a
edec_spare, 82 groups           detail route +47.9 ps      +147.3 ps    0      +1.3 ps   0     n/a   29,758
edec_metal on the 82 groups     ECO route    +47.9 ps      +147.3 ps    0      n/a       n/a   n/a   29,758
edec_spare sign-off, recorded   sign-off     +57.1 ps      pass         0      +2.6 ps   0     0     29,758
edec_metal sign-off, recorded   sign-off     +57.1 ps      pass         0      +2.6 ps   0     0     29,758
release 1.4, edec (clean)       sign-off     +109.5 ps     pass         0      +8.5 ps   0     0     29,575
release 1.4, edec_eco (clean)   sign-off     +103.4 ps     pass         0      +9.7 ps   0     0     29,576
release 1.4, edec_eco2 (clean)  sign-off     +18.1 ps      pass         0      +9.8 ps   0     0     29,621
release 1.4, edec_1g (clean)    sign-off     +74.3 ps      pass         0      +9.6 ps   0     0     29,620
release 1.4, edec_spare (clean) sign-off     +57.1 ps      pass         0      +2.6 ps   0     0     29,758
release 1.4, edec_metal (clean) sign-off     +57.1 ps      pass         0      +2.6 ps   0     0     29,758
edec_rev_b, three-corner trees  detail route +18.1 ps      n/a          0      +12.8 ps  0     n/a   n/a
edec_rev_b, 15 ps, no halo      hold pass    +53.0 ps      n/a          0      +14.0 ps  0     n/a   n/a
edec_rev_b, 10 ps, estimate     hold pass    +42.7 ps      n/a          0      +10.3 ps  0     n/a   n/a
edec_rev_b, halo obstruction    detail route +35.0 ps      n/a          0      +9.6 ps   0     1     n/a
edec_rev_b, final build         final        +33.5 ps      +217.2 ps    0      +9.3 ps   0     0     29,691
edec_rev_b sign-off, first      sign-off     +41.3 ps      pass         0      +7.9 ps   0     0     29,691
edec_rev_b sign-off, recorded   sign-off     +41.3 ps      pass         0      +7.9 ps   0     0     29,691
release 1.5, edec (clean)       sign-off     +109.5 ps     pass         0      +8.5 ps   0     0     29,575
release 1.5, edec_eco (clean)   sign-off     +103.4 ps     pass         0      +9.7 ps   0     0     29,576
release 1.5, edec_eco2 (clean)  sign-off     +18.1 ps      pass         0      +9.8 ps   0     0     29,621
release 1.5, edec_1g (clean)    sign-off     +74.3 ps      pass         0      +9.6 ps   0     0     29,620
release 1.5, edec_spare (clean) sign-off     +57.1 ps      pass         0      +2.6 ps   0     0     29,758
release 1.5, edec_metal (clean) sign-off     +57.1 ps      pass         0      +2.6 ps   0     0     29,758
release 1.5, edec_rev_b (clean) sign-off     +41.3 ps      pass         0      +7.9 ps   0     0     29,691
edec_rev_c trial, fixed RTL     global route -0.9 ps       n/a          n/a    n/a       0     n/a   29,681
edec_rev_c lane patch           global route +6.3 ps       n/a          0      n/a       0     n/a   29,604
edec_rev_c lane patch           final        +12.3 ps      +223.3 ps    0      +10.3 ps  0     n/a   29,604
edec_rev_c memory clocks        global route +27.8 ps      n/a          0      n/a       0     n/a   29,655
edec_rev_c memory clocks        final        +27.5 ps      +219.9 ps    0      +9.2 ps   0     0     29,655
edec_rev_c sign-off, recorded   sign-off     +35.9 ps      pass         0      +8.1 ps   0     0     29,655
edec_rev_c exact case, recorded sign-off     +35.9 ps      pass         0      +8.1 ps   0     0     29,655
edec_eco2 sign-off, tables      sign-off     +18.1 ps      pass         0      +9.8 ps   0     0     29,621
edec_metal sign-off, tables     sign-off     +57.1 ps      pass         0      +2.6 ps   0     0     29,758
edec_rev_b sign-off, tables     sign-off     +41.3 ps      pass         0      +7.9 ps   0     0     29,691
release 1.6, edec (clean)       sign-off     +109.5 ps     pass         0      +8.5 ps   0     0     29,575
release 1.6, edec_eco (clean)   sign-off     +103.4 ps     pass         0      +9.7 ps   0     0     29,576
release 1.6, edec_eco2 (clean)  sign-off     +18.1 ps      pass         0      +9.8 ps   0     0     29,621
release 1.6, edec_1g (clean)    sign-off     +74.3 ps      pass         0      +9.6 ps   0     0     29,620
release 1.6, edec_spare (clean) sign-off     +57.1 ps      pass         0      +2.6 ps   0     0     29,758
release 1.6, edec_metal (clean) sign-off     +57.1 ps      pass         0      +2.6 ps   0     0     29,758
release 1.6, edec_rev_b (clean) sign-off     +41.3 ps      pass         0      +7.9 ps   0     0     29,691
release 1.6, edec_rev_c (clean) sign-off     +35.9 ps      pass         0      +8.1 ps   0     0     29,655
1.6 flow again, edec (lock)     sign-off     +109.5 ps     pass         0      +8.5 ps   0     0     29,575
1.6 flow again, edec_eco (lock) sign-off     +103.4 ps     pass         0      +9.7 ps   0     0     29,576
edec_rev_c_900, recorded        sign-off     +146.9 ps     pass         0      +8.1 ps   0     0     29,655
edec_rev_c sign-off, tables     sign-off     +35.9 ps      pass         0      +8.1 ps   0     0     29,655
release 1.7, edec (clean)       sign-off     +109.5 ps     pass         0      +8.5 ps   0     0     29,575
release 1.7, edec_eco (clean)   sign-off     +103.4 ps     pass         0      +9.7 ps   0     0     29,576
release 1.7, edec_eco2 (clean)  sign-off     +18.1 ps      pass         0      +9.8 ps   0     0     29,621
release 1.7, edec_1g (clean)    sign-off     +74.3 ps      pass         0      +9.6 ps   0     0     29,620
release 1.7, edec_spare (clean) sign-off     +57.1 ps      pass         0      +2.6 ps   0     0     29,758
release 1.7, edec_metal (clean) sign-off     +57.1 ps      pass         0      +2.6 ps   0     0     29,758
release 1.7, edec_rev_b (clean) sign-off     +41.3 ps      pass         0      +7.9 ps   0     0     29,691
release 1.7, edec_rev_c (clean) sign-off     +35.9 ps      pass         0      +8.1 ps   0     0     29,655
release 1.7, edec_rev_c_900     sign-off     +146.9 ps     pass         0      +8.1 ps   0     0     29,655
edec_rev_c port mends           global route +11.3 ps      +236.6 ps    0      n/a       0     n/a   29,678
edec_rev_c port mends           final        +18.4 ps      +241.6 ps    0      +10.3 ps  0     0     29,678
edec_rev_c port mends, recorded sign-off     +30.2 ps      pass         0      +8.9 ps   0     0     29,678
edec_rev_c_900 port mends, rec. sign-off     +141.2 ps     pass         0      +8.9 ps   0     0     29,678
release 1.8, edec (clean)       sign-off     +109.5 ps     pass         0      +8.5 ps   0     0     29,575
release 1.8, edec_eco (clean)   sign-off     +103.4 ps     pass         0      +9.7 ps   0     0     29,576
release 1.8, edec_eco2 (clean)  sign-off     +18.1 ps      pass         0      +9.8 ps   0     0     29,621
release 1.8, edec_1g (clean)    sign-off     +74.3 ps      pass         0      +9.6 ps   0     0     29,620
release 1.8, edec_spare (clean) sign-off     +57.1 ps      pass         0      +2.6 ps   0     0     29,758
release 1.8, edec_metal (clean) sign-off     +57.1 ps      pass         0      +2.6 ps   0     0     29,758
release 1.8, edec_rev_b (clean) sign-off     +41.3 ps      pass         0      +7.9 ps   0     0     29,691
release 1.8, edec_rev_c (clean) sign-off     +30.2 ps      pass         0      +8.9 ps   0     0     29,678
release 1.8, edec_rev_c_900     sign-off     +141.2 ps     pass         0      +8.9 ps   0     0     29,678
=============================== ============ ============= ============ ====== ========= ===== =============

Records
-------

* ``first_placement.rst``: the first synthesis and placement at full size,
  the cell count by unit, and the choice of ``NUM_CONTEXTS`` and clock gating.
* ``clock_tree_and_routing.rst``: the clock trees, repair and routing, and the
  four problems that shaped those stages.
* ``first_full_pass.rst``: the first complete sign-off run, its IR and DRC
  failures and the grid that followed.
* ``signoff_pass.rst``: the complete sign-off run that passed, with the worst
  paths.
* ``hold_margin.rst``: where the hold cells went, and the repair's hold margin
  lowered from 20 to 15 ps after a trial at 10 ps.
* ``signoff_both_levels.rst``: the complete sign-off runs of the baseline and
  the ECO at the updated kit, both passed, with the worst paths.
* ``scan_restitch.rst``: the chains stitched again by clock leaf after the
  clock trees, and the decoupling fill, with the figures before and after.
* ``eco_loops.rst``: the token loops of each lane at SS and the scan links'
  hold at FF, at the old and the new RC, and the withdrawn cells at every
  stage.
* ``views_check.rst``: the hand-off views read as two copies in a small top,
  against the block's own timing.
* ``release_1_0.rst``: the clean ``make signoff`` with the release bars on
  both levels.
* ``placement_regions.rst``: the placement regions, what the placer honours
  and the runs that set the gap to the memories.
* ``memory_clock_advance.rst``: the memories clocked ahead of their lanes'
  registers, with the hold before repair by pin class and each attempt.
* ``restitch_tail.rst``: the sign-off failure of the layout of 5e346ce, whose
  restitch had rewired a functional inverter, and the fix.
* ``release_1_1.rst``: the job that led to release 1.1, with its targets
  before and after.
* ``eco2_fault_released.rst``: the release 1.2 bench's fault case (a fabric
  reset while credits hold back end markers) on the released RTL, which
  passes it.
* ``equivalence_placed.rst``: the netlist after detailed placement proved
  against the RTL in CI, and its bad-input case with the restitch fault put
  back in.
* ``eco2_bench.rst``: the cut run's cases of release 1.2 on the patched and
  released RTL, and the strengthened fault case, which both fail because a
  group taken after a fabric reset is aborted while an old end marker is held.
* ``eco2_attempts.rst``: the runs of the release 1.2 ECO stage before the
  final one, and what each showed.
* ``release_1_2.rst``: release 1.2, the functional ECO on the kit update's
  database, with the before-and-after table and the clean release run.
* ``level_settings.rst``: the flow's constraints, kit folder and margins
  made settings, and the released levels' netlists and DEFs compared before
  and after.
* ``edec_1g_trial.rst``: the 1 GHz grade's trial with the released floorplan
  and memory advance, its loop legs against the plan's budget.
* ``memory_clock_gates.rst``: the memories clocked by copies of their lane's
  clock gate, with each try.
* ``scan_enable_tree.rst``: the planned ``scan_en`` tree of edec_1g.
* ``constant_cells.rst``: the cells with constant outputs, their cause in
  synthesis and edec_1g's fix.
* ``release_1_3.rst``: release 1.3, the 1 GHz grade, with the before-and-after
  table and the clean release run.
* ``metal_bench.rst``: the error mask cases of release 1.4 on the fixed RTL,
  release 1.2's and the fix without the builder's term.
* ``metal_route.rst``: the held-mask routing, the splice and the GDS
  comparison of the metal-only ECO, tried on edec_1g.
* ``spare_cells.rst``: the spare groups of edec_spare, the tries that set
  their count, and the base's figures.
* ``metal_eco.rst``: the error mask fix wired from two spares, with the nets,
  masks and timing through the fix.
* ``release_1_4.rst``: release 1.4, the base with spare cells and the
  metal-only ECO, with the before-and-after table and the clean release run.
* ``spare_leaf.rst``: the spare flops alone on their clock leaf, and the
  spare check's list and failing case.
* ``keepout_halo.rst``: the keep-out's M2 marker on every released level,
  the halo's derivation and the floorplan check's halo item.
* ``hold_margin_rev_b.rst``: the port nets' estimate against extraction, its
  correction, and the placement hold margin from the routing loss.
* ``routed_hold_pass.rst``: the routed hold pass on edec_spare and on the
  builds of edec_rev_b, its stop, and the clock tree stage's corners.
* ``handoff_tables.rst``: the clock and memory budget tables of the handed
  databases.
* ``release_1_5.rst``: release 1.5, revision B of the 1 GHz base, with the
  before-and-after table and the clean release run.
* ``revision_c_closure.rst``: the trial at the 1.6 memory derate, the lane
  patch and the memory clocks of edec_rev_c, with the memory paths by leg.
* ``release_1_6.rst``: release 1.6, revision C of the 1 GHz base, with the
  before-and-after table and the clean release run.
* ``release_1_7.rst``: release 1.7, revision C's database at 900 MHz, with
  setup by class, power beside ``edec_eco2`` and the release run's phases.
* ``port_mends.rst``: revision C's port mends, their directed benches
  before and after, and the new layout's recorded sign-off runs beside
  release 1.7's.
* ``release_1_8.rst``: release 1.8, revision C laid out again with its port
  mends, with setup by class and the release run's phases.
* ``clean_checkout.rst``: ``make signoff`` on a fresh clone with no build
  folder, its phases, and the CI run's first step there.
* ``signoff.csv``: the figures of the latest recorded runs of the levels,
  written by the sign-off command.
