# Revision C: the SRAMs timed as slower than their typical view at SS (ps)
#
# The SRAMs have a typical view only (0.7 V, 25 C). Revision C times their
# late clock-to-output and their setup check 1.6 times as long as that view
# gives, at every corner, where the common clock file gives them 10%. The
# factor comes from the kit's SRAM-threshold flop, whose clock-to-output at
# SS is 1.52 to 1.56 times that at TT at the middle of its Liberty table (the
# plan, section "Memory derate of revision C"). Only SS binds; TT and FF keep
# hundreds of picoseconds of setup slack, so one file serves every corner.
# This file is sourced after constraints/edec_clocks.sdc, and its lines take
# the place of that file's late memory derate. The early derate (0.90) and
# the hold checks stay as that file sets them.
set edec_memory_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.6 -cell_delay $edec_memory_cells
set_timing_derate -late 1.6 -cell_check $edec_memory_cells
