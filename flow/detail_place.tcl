# edec detailed placement

source flow/common.tcl

read_kit
read_db [file join $build_dir stitch.odb]
set_layer_settings
read_constraints $flow_sdc
plan_memory_clocks

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

estimate_parasitics -placement
report_design_area
report_cells_by_unit
set scan_enable_figures {}
if {$scan_enable_tree} {
  source flow/scan_enable_tree.tcl
  set scan_enable_figures [scan_enable_summary]
}
write_figures place $scan_enable_figures
save_stage place
