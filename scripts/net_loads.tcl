# Wire and total load of every signal net on one database, on the placement
# estimate or on an extraction, and the hold slack of every timed endpoint by
# corner, as tables for scripts/estimate_bias.py

source flow/common.tcl

foreach name {LOAD_DATABASE LOAD_SPEF LOAD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop_flow "$name is not set"
  }
}
set database $::env(LOAD_DATABASE)
set spef $::env(LOAD_SPEF)
set out $::env(LOAD_OUT)
foreach path [list $database $spef] {
  if {$path ne "estimate" && ![file isfile $path]} {
    stop_flow "$path is missing"
  }
}

# Hold is read at TT as well, which the released levels do not load.
read_kit {slow typical fast}
read_db $database
set_layer_settings
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
if {$spef eq "estimate"} {
  if {[info exists ::env(LOAD_PORT_NETS)] && $::env(LOAD_PORT_NETS)} {
    source flow/port_nets.tcl
    set port_net_estimate 1
    estimate_port_nets
  } else {
    estimate_parasitics -placement
  }
} else {
  read_spef $spef
}

# nets
set block [ord::get_db_block]
set fast [sta::find_scene fast]
set handle [open $out.nets w]
puts $handle "net\tports\tpins\thpwl_um\twire_ff\ttotal_ff"
set written 0
foreach db_net [$block getNets] {
  if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} continue
  set net [sta::find_net [$db_net getName]]
  if {$net eq "NULL" || $net eq ""} {
    stop_flow "no timing net for [$db_net getName]"
  }
  set box [$db_net getTermBBox]
  set hpwl [expr {[micron [$box dx]] + [micron [$box dy]]}]
  set wire [expr {1e15 * [$net wire_capacitance $fast max]}]
  set total [expr {1e15 * [$net capacitance $fast max]}]
  puts $handle [format "%s\t%d\t%d\t%.3f\t%.4f\t%.4f" [$db_net getName] [llength [$db_net getBTerms]] \
    [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}] $hpwl $wire $total]
  incr written
}
close $handle
if {$written == 0} {
  stop_flow "no signal net in $database"
}

# hold slack by endpoint and corner
set handle [open $out.hold w]
puts $handle "endpoint\tcorner\tslack_ps\tstartpoint"
foreach corner {typical fast} {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 100]
  if {[llength $paths] == 0} {
    stop_flow "no hold path at $corner in $database"
  }
  foreach path $paths {
    puts $handle [format "%s\t%s\t%.3f\t%s" [get_full_name [get_property $path endpoint]] $corner \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
close $handle
puts "$written nets and the hold endpoints of $database written to $out"
