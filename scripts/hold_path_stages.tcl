# Hold path from one port at FF on one stage's database, on the placement
# estimate (repair) or on extracted wires (final)

source flow/common.tcl

foreach name {HOLD_PORT HOLD_STAGE HOLD_DATABASE HOLD_SPEF HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop_flow "$name is not set"
  }
}
set stage $::env(HOLD_STAGE)
set database $::env(HOLD_DATABASE)
set spef $::env(HOLD_SPEF)
foreach path [list $database $spef] {
  if {$path ne "estimate" && ![file isfile $path]} {
    stop_flow "$path is missing"
  }
}

read_kit
read_db $database
set_layer_settings
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
if {$spef eq "estimate"} {
  estimate_parasitics -placement
} else {
  read_spef $spef
}

set ports [get_ports -quiet $::env(HOLD_PORT)]
if {[llength $ports] != 1} {
  stop_flow "$::env(HOLD_PORT) names [llength $ports] ports"
}
set paths [find_timing_paths -from $ports -path_delay min -corner fast -group_path_count 1]
if {[llength $paths] == 0} {
  stop_flow "no hold path from $::env(HOLD_PORT) in $database"
}

set path [lindex $paths 0]
set end [get_full_name [get_property $path endpoint]]
set slack [get_property $path slack]
set report [file join $::env(HOLD_OUT) $stage.rpt]
report_checks -from $ports -path_delay min -corner fast -format full_clock_expanded \
  -fields {slew cap fanout} > $report

# the block's worst hold endpoints at FF, for comparison
report_checks -path_delay min -corner fast -group_path_count 3 -format end >> $report

set handle [open [file join $::env(HOLD_OUT) $stage.txt] w]
puts $handle [format "%-7s %s -> %s  hold at FF %6.2f ps  (%s)" $stage $::env(HOLD_PORT) $end $slack $spef]
close $handle
