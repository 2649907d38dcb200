Runs
====

One row a run that reached a stage worth recording. Setup slack is at the SS
corner with 5% derates (10% on the SRAMs) and the specified uncertainty, with
ideal clocks before the clock tree. For the sign-off rows, slack is the sign-off
command's worst over both modes and all corners (fab_clk passed with margin),
hold is its worst at FF, and the DRC count is the markers of rules that stock
blocks do not break. Area is standard cells (without fill) plus the 20,876 um2
of macros.

=============================== ============ ============= ============ ====== ========= ===== =============
Run                             Stage        core_clk WNS  fab_clk WNS  TNS    Hold      Overf DRC   Area (um2)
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
* ``signoff.csv``: the figures of the latest recorded runs of both levels,
  written by the sign-off command.
