# edec detailed routing

source flow/common.tcl

read_kit $flow_corners
read_db [file join $build_dir global_route.odb]
set_layer_settings
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

set violation_report [file join $build_dir detail_route_drc.rpt]
detailed_route -output_drc $violation_report -verbose 1

set handle [open $violation_report]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

# Extraction drops the router's patches, so the database is written first.
save_stage route
extract_parasitics -ext_model_file $rc_rules
write_spef [file join $build_dir route.spef]
read_spef [file join $build_dir route.spef]
write_figures detail_route [list "router violations" $violations]
if {$violations > 0} {
  stop_flow "detailed routing left $violations violations, see $violation_report"
}
