# Metal-only ECO: the spliced layout as a database, extracted and timed at SS

source flow/common.tcl

set spliced_def $::env(METAL_FINAL_DEF)
set nets_file $::env(METAL_ROUTE_NETS)
foreach file [list $spliced_def $nets_file $rc_rules $layer_rc_script] {
  if {![file exists $file]} {
    stop_flow "$file is missing"
  }
}

# the slow corner alone, as the views read it
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $spliced_def
set_layer_settings
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

# database and netlist first, since extraction adds nothing to them
write_db [file join $build_dir final.odb]
write_verilog -remove_cells $fill_cells [file join $build_dir final.v]
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] [file join $build_dir final_sim.v]
write_sdc [file join $build_dir final.sdc]

# view constraints without the input driving cells, as the final stage writes them
file mkdir [file join $build_dir views]
set source [open [file join $build_dir final.sdc]]
set view_sdc [open [file join $build_dir views edec.sdc] w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc

set spef [file join $build_dir final_slow.spef]
extract_parasitics -ext_model_file $rc_rules
write_spef $spef
read_spef $spef

report_slack_by_clock
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -violators

# the worst path through each changed net
set changed_nets {}
set handle [open $nets_file]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set net [get_nets -quiet $line]
  if {[llength $net] == 0} {
    stop_flow "changed net $line is not in the spliced design"
  }
  lappend changed_nets $net
}
close $handle
foreach net $changed_nets {
  puts "through [get_full_name $net]:"
  report_checks -path_delay max -through $net -format end
  report_checks -path_delay min -through $net -format end
}

set lines {}
foreach clock {core_clk fab_clk} {
  foreach side {max min} label {setup hold} {
    set path [lindex [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1] 0]
    lappend lines [format "%-5s SS %-8s WNS %8.1f ps" $label $clock [get_property $path slack]]
  }
}
lappend lines \
  [format "slew violations    %d" [sta::max_slew_violation_count]] \
  [format "load violations    %d" [sta::max_capacitance_violation_count]] \
  [format "routed wire        %.0f um" [routed_wire_length]] \
  [format "wall time          %.0f s" [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
set handle [open [file join $build_dir final_figures.txt] w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
