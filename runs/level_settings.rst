Level settings and the released levels
======================================

Before release 1.3 every stage read ``constraints/edec_flow.sdc`` (core
period 1111 ps) and the installed kit's ``setRC.tcl`` by fixed paths, the only
repair margins were the settings' 25 ps (setup) and 15 ps (hold), and make
took every ``constraints/*.sdc`` as a prerequisite of every stage. A second
level at 1.0 ns on the updated kit could not be built without rebuilding
``edec`` at 1.0 ns (DR-14).

The change
----------

``flow/settings.tcl`` now holds the constraints by mode (``flow_sdc``,
``func_sdc``, ``shift_sdc``), the folder of an updated kit
(``level_kit_dir``, empty for the installed kit), the layer RC script and
extraction rules that follow from it, and the margins, all with the released
values. A level names its own settings file in ``LEVEL_SETTINGS``, which is
read last. Every stage, the synthesis script and the report scripts take the
constraints and RC from these settings, and ``BUILD_DIR`` gives the build
folder as before. The functional budgets (fabric period, port delays, scan and
reset delays) now stand in ``constraints/edec_budgets.sdc``, which each mode's
file reads after setting its core period, so that the 1.0 ns files
(``constraints/edec_1g_flow.sdc``, ``constraints/edec_1g_func.sdc``) differ
from the released ones in that one line. Make lists each level's constraint
files by name.

The later changes of release 1.3 in shared scripts run only under the new
level's settings: the memory clock gate copies (``memory_clock_gates``), the
scan enable tree (``scan_enable_tree``), the synthesis that folds constants
across unit borders (``synth_border_constants``), and the scan stitch's port
buffer where a port sits on a tie of its own (a case the released synthesis
never gives).

How it was compared
-------------------

The released levels were built twice from clean clones, each with an empty
build folder: once from commit 88825d5 (release 1.2's flow with its records)
and once from the commit after the change, with ``make -j3
build/edec/final.odb build/edec_eco/final.odb build/edec_eco2/final.odb
build/edec_eco2/synth.v``. The files were compared byte for byte with
``cmp``.

.. list-table::
   :header-rows: 1

   * - File
     - 88825d5 against 4141e26
     - SHA-256 (first 16 digits)
   * - ``edec/synth.v``
     - identical
     - a9206ab42799097b
   * - ``edec/place.def``
     - identical
     - 16a71c01a787c639
   * - ``edec/final.def``
     - identical
     - dd8cae5ef0849d3f
   * - ``edec_eco/final.def``
     - identical
     - b8d4140910a2e3af
   * - ``edec_eco2/synth.v``
     - identical
     - 9d2f17019493b929
   * - ``edec_eco2/final.def``
     - identical
     - f129815218b424ad

The comparison was repeated twice, with all six files identical to the
88825d5 build each time: on commit 1c8fb58, which held the gate copies, the
scan enable tree and the constant folding, and on the build of the release
run of commit 3c1e55e (``release_1_3.rst``). The views, SPEF and GDS were not
compared byte for byte. Their figures are the release run's.
