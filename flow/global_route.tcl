# edec global routing

source flow/common.tcl

read_kit $flow_corners
read_db [file join $build_dir repair.odb]
set_layer_settings
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment {*}$lower_layer_adjustment
set_global_routing_layer_adjustment {*}$shared_data_adjustment
set_global_routing_layer_adjustment {*}$upper_layer_adjustment

set congestion_report [file join $build_dir global_route_congestion.rpt]

# The last column of the final congestion table's total line counts the
# tracks over capacity.
proc routed_overflow {} {
  set log [file join $::build_dir global_route_table.log]
  set handle [open $log]
  set text [read $handle]
  close $handle
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)\s*$} $text]
  if {[llength $totals] == 0} {
    stop_flow "no congestion table in $log"
  }
  return [lindex $totals end]
}

# The first route only gives the repair its parasitics; the route after the
# repair is the one that must be free of overflow.
log_begin [file join $build_dir global_route_table.log]
global_route -congestion_report_file $congestion_report -verbose -allow_congestion
log_end
set first_overflow [routed_overflow]

# Repair on the routes' parasitics. The repaired design is then routed
# afresh, because incremental routing of the changed nets left overflow at
# the macro walls that a full route clears.
estimate_parasitics -global_routing
report_slack_by_clock
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design

# The second hold pass left its weakest delay cell over the slew limit on the
# memories' shared write data, so that pass goes without it.
set weak_hold_cell HB1xp67_ASAP7_75t_L
set_dont_use $weak_hold_cell
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $weak_hold_cell
detailed_placement
check_placement -verbose
connect_supplies
log_begin [file join $build_dir global_route_table.log]
global_route -congestion_report_file $congestion_report -verbose
log_end
set overflow [routed_overflow]
if {$overflow > 0} {
  stop_flow "routes after repair left $overflow tracks of overflow, see $congestion_report"
}

check_fast_vt_share

estimate_parasitics -global_routing
write_figures global_route [list "first overflow" $first_overflow overflow $overflow]
save_stage global_route
