# Design rule check of a routed DEF by the router's checker (CHECK_DEF, CHECK_REPORT)

source flow/settings.tcl

foreach name {CHECK_DEF CHECK_REPORT} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_DEF)]} {
  puts "ERROR: $::env(CHECK_DEF) is missing"
  exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
drt::check_drc -output_file $::env(CHECK_REPORT)

set handle [open $::env(CHECK_REPORT)]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "$::env(CHECK_DEF): $violations violations"
