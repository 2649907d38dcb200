# Opens, dead ends and rings of a routed DEF by laypnr's check_wiring
#
# WIRING_DEF is the DEF and WIRING_KEPT a list of nets that may hold a ring:
# the metal-only ECO wires a kept landing with no pin of its own back to its
# net, beside the kept wire. Any other fault fails.

source flow/settings.tcl

foreach name {WIRING_DEF WIRING_KEPT BUILD_DIR} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
foreach file [list $::env(WIRING_DEF) $::env(WIRING_KEPT)] {
  if {![file exists $file]} {
    puts "ERROR: $file is missing"
    exit 1
  }
}
set kept {}
set handle [open $::env(WIRING_KEPT)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne ""} {
    dict set kept [string trim $line] 1
  }
}
close $handle

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(WIRING_DEF)

set log [file join $::env(BUILD_DIR) wiring_faults.log]
log_begin $log
set faults [check_wiring -verbose]
log_end

set handle [open $log]
set listed 0
set failing 0
foreach line [split [read $handle] \n] {
  if {![regexp {^(\w+) (\S+) (\S+) \(} $line -> kind net layer]} continue
  incr listed
  if {$kind eq "Loop" && [dict exists $kept $net]} {
    puts "ring on kept net: $line"
  } else {
    puts "FAULT: $line"
    incr failing
  }
}
close $handle
if {$listed != $faults} {
  puts "ERROR: check_wiring counts $faults faults, and $listed were read from its list"
  exit 1
}
puts "$::env(WIRING_DEF): $faults wiring faults, $failing outside rings of kept nets"
if {$failing > 0} {
  exit 1
}
