# SRAM read-data and setup budgets at SS on sign-off's extraction, as timed,
# scaled like the cells and at revision C's derate

source flow/settings.tcl

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  return $path
}

# inputs
set database [need_file [setting BUDGET_DATABASE]]
set spef [need_file [setting BUDGET_SPEF]]
set out_file [setting BUDGET_OUT]
set kit_dir [setting BUDGET_KIT none]

# Paths of each kind and side that give the cells' SS-to-TT ratio
set ratio_paths 5

# An ECO level is timed with the updated kit's Liberty, as its views are. The
# SRAMs have one view, which the update leaves alone.
proc kit_view {libs} {
  global kit_dir macro_libs
  if {$kit_dir eq "none"} {
    return [lmap lib $libs { need_file $lib }]
  }
  return [lmap lib $libs {
    if {$lib in $macro_libs} {
      need_file $lib
    } else {
      need_file [file join $kit_dir lib [file tail $lib]]
    }
  }]
}
set corner_libs [dict create slow [kit_view $slow_libs] typical [kit_view $typical_libs]]

# design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners slow typical
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

if {[catch {read_spef $spef} message]} {
  fail "$spef could not be read: $message"
}

# A driver that the SPEF misses times as a bare pin, which flatters the path,
# so only drivers without loads may go unannotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set driver [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  fail "$spef leaves $unannotated loaded drivers of $database without parasitics"
}

# memories by kind
set kinds {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {$master ni $macro_masters} {
      fail "[$inst getName] is a $master, which is no memory kind of the flow"
    }
    dict lappend kinds $master [$inst getName]
  }
}
foreach kind $macro_masters {
  if {![dict exists $kinds $kind]} {
    fail "no instance of $kind in $database"
  }
}

proc worst_paths {corner count args} {
  return [find_timing_paths -path_delay max -scenes $corner -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack {*}$args]
}

proc memory_inputs {cells} {
  set inputs {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin name] ne "clk"} {
      lappend inputs $pin
    }
  }
  return $inputs
}

proc path_text {path} {
  return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

# Late arrival of the clock at a memory's clock pin at SS
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    fail "no core_clk arrival at [get_full_name $pin]"
  }
  return $late
}

# SS and TT delay of the standard cells on a path: the same pins are timed
# again at TT, so each arc keeps its place and sees the slews of that corner.
proc cell_delays {path} {
  set points [get_property $path points]
  set throughs {}
  foreach point $points {
    set edge [expr {[$point edge] eq "^" ? "-rise_through" : "-fall_through"}]
    lappend throughs $edge [get_property $point pin]
  }
  set typical [lindex [find_timing_paths -path_delay max -scenes typical -group_path_count 1 {*}$throughs] 0]
  if {$typical eq ""} {
    fail "[path_text $path] has no path at TT"
  }
  set typical_points [get_property $typical points]
  if {[llength $typical_points] != [llength $points]} {
    fail "[path_text $path] has [llength $points] points at SS and [llength $typical_points] at TT"
  }

  set slow_sum 0.0
  set typical_sum 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set from [get_property [lindex $points [expr {$index - 1}]] pin]
    set to [get_property [lindex $points $index] pin]
    if {[get_property $from direction] ne "input" || [get_property $to direction] ne "output"} continue
    set cell [get_property $to instance]
    if {[get_property $cell ref_name] in $::macro_masters} continue
    if {[get_full_name [get_property $from instance]] ne [get_full_name $cell]} continue
    foreach side {slow typical} corner_points [list $points $typical_points] {
      set before [get_property [lindex $corner_points [expr {$index - 1}]] arrival]
      set after [get_property [lindex $corner_points $index] arrival]
      set ${side}_sum [expr {[set ${side}_sum] + $after - $before}]
    }
  }
  return [list $slow_sum $typical_sum]
}

set period [get_property [get_clocks core_clk] period]
set block_worst [get_property [lindex [worst_paths slow 1] 0] slack]
puts [format "core_clk at %.1f ps, worst setup slack at SS %.1f ps, on %s with %s" \
  $period $block_worst [file tail $database] [file tail $spef]]

# budgets as timed, with the SRAMs' 10% derate
set lines {}
set ratio_sums {0.0 0.0}
set ratio_count 0
foreach kind $macro_masters {
  set cells [get_cells [dict get $kinds $kind]]
  set inputs [memory_inputs $cells]

  set outgoing [worst_paths slow $ratio_paths -from $cells]
  set incoming [worst_paths slow $ratio_paths -to $inputs]
  if {[llength $outgoing] == 0} {
    fail "no path starts at a $kind"
  }
  if {[llength $incoming] == 0} {
    fail "no path ends at a $kind"
  }

  set out_path [lindex $outgoing 0]
  set out_slack [get_property $out_path slack]
  set start [get_property $out_path startpoint]
  set launch [get_pins [get_full_name [get_property $start instance]]/clk]
  set clock_to_output [expr {[get_property [lindex [get_property $out_path points] 0] arrival] - [clock_arrival $launch]}]

  set in_path [lindex $incoming 0]
  set in_slack [get_property $in_path slack]
  set setup [sta::time_sta_ui [$in_path margin]]

  foreach path [concat $outgoing $incoming] {
    lassign [cell_delays $path] slow typical
    lset ratio_sums 0 [expr {[lindex $ratio_sums 0] + $slow}]
    lset ratio_sums 1 [expr {[lindex $ratio_sums 1] + $typical}]
    incr ratio_count
  }

  set units [lsort -unique [lmap name [dict get $kinds $kind] {
    expr {[regexp {\.(u_[a-z]+[0-9]*)\.u_mem$} $name -> unit] ? $unit : $name}
  }]]
  dict set results $kind [dict create instances [llength $cells] units [join $units ,] \
    clock_to_output $clock_to_output out_slack $out_slack out_path [path_text $out_path] \
    setup $setup in_slack $in_slack in_path [path_text $in_path]]
}

lassign $ratio_sums slow_sum typical_sum
if {$typical_sum <= 0.0} {
  fail "no standard cell delay found on the memory paths"
}
set ratio [expr {$slow_sum / $typical_sum}]
puts [format "cells on %d memory paths: %.1f ps at SS, %.1f ps at TT, ratio %.3f" \
  $ratio_count $slow_sum $typical_sum $ratio]

# The memories' delay and checks scaled by the cells' ratio in place of the
# 10% derate, as a guess at a real SS view.
set memory_cells [get_lib_cells [lmap kind $macro_masters { string cat */ $kind }]]
set_timing_derate -late $ratio -cell_delay $memory_cells
set_timing_derate -late $ratio -cell_check $memory_cells
set_timing_derate -early $ratio -cell_check $memory_cells

foreach kind $macro_masters {
  set cells [get_cells [dict get $kinds $kind]]
  set inputs [memory_inputs $cells]
  set out_path [lindex [worst_paths slow 1 -from $cells] 0]
  set in_path [lindex [worst_paths slow 1 -to $inputs] 0]
  set launch [get_pins [get_full_name [get_property [get_property $out_path startpoint] instance]]/clk]
  dict set results $kind scaled_clock_to_output \
    [expr {[get_property [lindex [get_property $out_path points] 0] arrival] - [clock_arrival $launch]}]
  dict set results $kind scaled_out_slack [get_property $out_path slack]
  dict set results $kind scaled_setup [sta::time_sta_ui [$in_path margin]]
  dict set results $kind scaled_in_slack [get_property $in_path slack]
}

# The same paths at revision C's derate, which its own constraints set: the
# memories' late clock-to-output and setup check 1.6 times the typical view,
# the hold checks as timed.
set revision_c_derate 1.6
set_timing_derate -late $revision_c_derate -cell_delay $memory_cells
set_timing_derate -late $revision_c_derate -cell_check $memory_cells
set_timing_derate -early 1.0 -cell_check $memory_cells

foreach kind $macro_masters {
  set cells [get_cells [dict get $kinds $kind]]
  set inputs [memory_inputs $cells]
  set out_path [lindex [worst_paths slow 1 -from $cells] 0]
  set in_path [lindex [worst_paths slow 1 -to $inputs] 0]
  set launch [get_pins [get_full_name [get_property [get_property $out_path startpoint] instance]]/clk]
  dict set results $kind derated_clock_to_output \
    [expr {[get_property [lindex [get_property $out_path points] 0] arrival] - [clock_arrival $launch]}]
  dict set results $kind derated_out_slack [get_property $out_path slack]
  dict set results $kind derated_setup [sta::time_sta_ui [$in_path margin]]
  dict set results $kind derated_in_slack [get_property $in_path slack]
  puts [format "at %.1f, worst from %s: %.1f ps, %s" $revision_c_derate $kind [get_property $out_path slack] [path_text $out_path]]
  puts [format "at %.1f, worst to %s: %.1f ps, %s" $revision_c_derate $kind [get_property $in_path slack] [path_text $in_path]]
}

# report and figures
lappend lines [format "period %.1f" $period]
lappend lines [format "block_slack %.1f" $block_worst]
lappend lines [format "ratio %.3f slow %.1f typical %.1f paths %d" $ratio $slow_sum $typical_sum $ratio_count]
lappend lines [format "derate %.2f" $revision_c_derate]
puts [format "%-16s %4s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" kind count c2q slack budget setup slack budget \
  c2q_ss slack setup_ss slack]
foreach kind $macro_masters {
  set row [dict get $results $kind]
  dict with row {
    set read_budget [expr {$clock_to_output + $out_slack}]
    set setup_budget [expr {$setup + $in_slack}]
    puts [format "%-16s %4d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $kind $instances \
      $clock_to_output $out_slack $read_budget $setup $in_slack $setup_budget \
      $scaled_clock_to_output $scaled_out_slack $scaled_setup $scaled_in_slack]
    puts "     worst from $kind: $out_path"
    puts "     worst to $kind: $in_path"
    lappend lines [format "kind %s instances %d units %s clock_to_output %.1f out_slack %.1f read_budget %.1f setup %.1f in_slack %.1f setup_budget %.1f scaled_clock_to_output %.1f scaled_out_slack %.1f scaled_setup %.1f scaled_in_slack %.1f derated_clock_to_output %.1f derated_out_slack %.1f derated_setup %.1f derated_in_slack %.1f" \
      $kind $instances $units $clock_to_output $out_slack $read_budget $setup $in_slack $setup_budget \
      $scaled_clock_to_output $scaled_out_slack $scaled_setup $scaled_in_slack \
      $derated_clock_to_output $derated_out_slack $derated_setup $derated_in_slack]
  }
}

file mkdir [file dirname $out_file]
set handle [open $out_file w]
puts $handle [join $lines \n]
close $handle
puts "MEMORY BUDGET WRITTEN to $out_file"
