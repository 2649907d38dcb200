# Worst path through each given pin: setup at SS or hold at FF, on one
# routed database with its extracted wires, in the functional mode

source flow/settings.tcl

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  return $path
}

foreach name {PATHS_CHECK PATHS_DATABASE PATHS_SPEF PATHS_PINS PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set check $::env(PATHS_CHECK)
set database [need_file $::env(PATHS_DATABASE)]
set spef [need_file $::env(PATHS_SPEF)]
set out $::env(PATHS_OUT)
switch $check {
  setup { set libs $slow_libs; set side max; set corner SS }
  hold  { set libs $fast_libs; set side min; set corner FF }
  default { fail "PATHS_CHECK is $check, not setup or hold" }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty [need_file $lib]
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set handle [open $out w]
foreach pin $::env(PATHS_PINS) {
  set pins [get_pins -quiet $pin]
  if {[llength $pins] != 1} {
    fail "$pin names [llength $pins] pins in $database"
  }
  set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $check path through $pin"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set line [format "%-5s %s %-40s %8.1f ps  %s -> %s" $check $corner $pin $slack $start $end]
  puts $line
  puts $handle $line
  report_checks -through $pins -path_delay $side -fields {slew cap fanout} -digits 1
}
close $handle
