# edec fill and final files

source flow/common.tcl

read_kit $flow_corners
read_db [file join $build_dir [expr {$routed_hold_pass ? "hold_route" : "route"}].odb]
set_layer_settings
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

filler_placement $fill_cells
connect_supplies
check_placement -verbose
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# final database, netlist and constraints, written before extraction
save_stage final
write_verilog -remove_cells $fill_cells [file join $build_dir final.v]
# the same without taps, for gate-level simulation of the chains
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] [file join $build_dir final_sim.v]
write_sdc [file join $build_dir final.sdc]

# The timing views are written from constraints without the input driving
# cells, which the model would otherwise count into every arc.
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

# kit files for the GDS merge
set inputs [open [file join $build_dir gds_inputs.txt] w]
puts $inputs "tech $klayout_tech"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $inputs "lef $lef"
}
foreach gds $gds_files {
  puts $inputs "gds $gds"
}
close $inputs

# figures on extracted wires
set spef [file join $build_dir final.spef]
extract_parasitics -ext_model_file $rc_rules
write_spef $spef
read_spef $spef
write_figures final [list "routed wire" [format "%.0f um" [routed_wire_length]]]
