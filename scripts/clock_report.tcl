# Clock tree figures of the routed edec at one corner (CLOCK_CORNER)

source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set corner $::env(CLOCK_CORNER)
set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
set database [file join $build_dir final.odb]
set spef [file join $build_dir views edec_$corner.spef]

# limits
set max_clock_slew 60.0
set slew_corner typical
set port_share 0.05
set port_window 30.0

foreach file [list $database $spef] {
  if {![file exists $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef

set failures 0
proc result {name passed figure} {
  global failures
  puts [format "%s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr failures
  }
}

# Latency of a rising-edge clock pin, midway between early and late
proc latency {clock pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# The trees' sinks are the registers; clock gates and memories are left out.
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    lappend pins $pin
  }
  return $pins
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# registers that launch to or capture from a port; functional mode holds
# scan_en, so it has no paths
proc port_registers {clock} {
  set found {}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk fab_clk scan_en}} {
      lappend inputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_property [get_property $path endpoint] instance]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1000] {
    dict set found [get_full_name [get_property [get_property $path startpoint] instance]] 1
  }
  set pins {}
  foreach pin [register_pins $clock] {
    if {[dict exists $found [get_full_name [get_property $pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

puts "Clock trees at $corner, [file tail $database] with [file tail $spef]"
foreach clock {core_clk fab_clk} {
  set period [get_property [get_clocks $clock] period]
  set latencies {}
  set slowest_slew 0.0
  set slowest_pin ""
  foreach pin [register_pins $clock] {
    set value [latency $clock $pin]
    if {$value eq ""} continue
    dict set latencies [get_full_name $pin] $value
    set slew [get_property $pin slew_max]
    if {$slew > $slowest_slew} {
      set slowest_slew $slew
      set slowest_pin [get_full_name $pin]
    }
  }
  if {[dict size $latencies] == 0} {
    result "$clock registers" 0 "no register has a propagated latency"
    continue
  }
  lassign [stats [dict values $latencies]] earliest mean latest
  puts [format "     %-34s %d registers" "$clock sinks" [dict size $latencies]]
  puts [format "     %-34s %.1f ps mean, %.1f to %.1f ps" "$clock insertion delay" $mean $earliest $latest]
  puts [format "     %-34s %.1f ps" "$clock skew" [expr {$latest - $earliest}]]

  # memories, against the registers
  set memory_latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
      lappend memory_latencies [latency $clock $pin]
    }
  }
  if {[llength $memory_latencies] > 0} {
    lassign [stats $memory_latencies] memory_earliest memory_mean memory_latest
    puts [format "     %-34s %d, %.1f to %.1f ps" "$clock memories" [llength $memory_latencies] $memory_earliest $memory_latest]
  }

  if {$corner eq $slew_corner} {
    result "$clock clock pin slew" [expr {$slowest_slew <= $max_clock_slew}] \
      [format "%.1f ps at %s (at most %.0f)" $slowest_slew $slowest_pin $max_clock_slew]
  } else {
    puts [format "     %-34s %.1f ps at %s" "$clock clock pin slew" $slowest_slew $slowest_pin]
  }

  set window [expr {max($port_share * $period, $port_window)}]
  set worst 0.0
  set worst_pin ""
  set port_pins [port_registers $clock]
  foreach pin $port_pins {
    set name [get_full_name $pin]
    if {![dict exists $latencies $name]} continue
    set offset [expr {abs([dict get $latencies $name] - $mean)}]
    if {$offset > $worst} {
      set worst $offset
      set worst_pin $name
    }
  }
  result "$clock port registers" [expr {$worst <= $window}] \
    [format "%d registers, farthest %.1f ps from the mean at %s (at most %.1f)" [llength $port_pins] $worst $worst_pin $window]
}

if {$failures > 0} {
  puts "CLOCK REPORT FAILED at $corner: $failures misses"
  exit 1
}
puts "CLOCK REPORT PASSED at $corner"
