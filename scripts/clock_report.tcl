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

# An ECO level is timed with the updated kit's Liberty, as its views are.
if {[info exists ::env(CLOCK_KIT)] && $::env(CLOCK_KIT) ne ""} {
  set kit_libs [file join $::env(CLOCK_KIT) lib]
  if {![file isdirectory $kit_libs]} {
    puts "FAIL $kit_libs is missing"
    exit 1
  }
  set libs [lmap lib $libs {
    set copy [file join $kit_libs [file tail $lib]]
    expr {[file exists $copy] ? $copy : $lib}
  }]
}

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
set clock_latencies {}
set port_skews {}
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
  dict set clock_latencies $clock $latencies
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
  set port_latencies {}
  foreach pin $port_pins {
    set name [get_full_name $pin]
    if {![dict exists $latencies $name]} continue
    lappend port_latencies [dict get $latencies $name]
    set offset [expr {abs([dict get $latencies $name] - $mean)}]
    if {$offset > $worst} {
      set worst $offset
      set worst_pin $name
    }
  }
  result "$clock port registers" [expr {$worst <= $window}] \
    [format "%d registers, farthest %.1f ps from the mean at %s (at most %.1f)" [llength $port_pins] $worst $worst_pin $window]
  dict set port_skews $clock $port_latencies
}

# Worst hold slack of a pin over both edges, empty where it has no check
proc hold_slack {pin} {
  set rise [get_property $pin slack_min_rise]
  set fall [get_property $pin slack_min_fall]
  if {$rise eq "" || $fall eq "" || min($rise, $fall) > 1e6} {
    return ""
  }
  return [expr {min($rise, $fall)}]
}

# lane memories against their lane's registers
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
set lane_clock core_clk
set lane_latencies [expr {[dict exists $clock_latencies $lane_clock] ? [dict get $clock_latencies $lane_clock] : {}}]
puts "Lane memories at $corner on $lane_clock (ps): the advance is the lane registers' mean arrival less the memory's"
puts [format "     %-26s %8s %8s %8s  %s" memory arrival advance hold "worst hold at"]
foreach lane {0 1 2 3} {
  set unit u_lane$lane

  set arrivals {}
  set missing 0
  foreach pin [register_pins $lane_clock] {
    set name [get_full_name $pin]
    if {![string match $unit.* $name]} continue
    if {[dict exists $lane_latencies $name]} {
      lappend arrivals [dict get $lane_latencies $name]
    } else {
      incr missing
    }
  }
  if {[llength $arrivals] == 0 || $missing > 0} {
    result "$unit registers" 0 "[llength $arrivals] with a clock arrival, $missing without"
    continue
  }
  lassign [stats $arrivals] earliest mean latest
  puts [format "     %-26s %d, mean %.1f ps, skew %.1f ps (%.1f to %.1f)" "$unit registers" \
    [llength $arrivals] $mean [expr {$latest - $earliest}] $earliest $latest]

  set lane_memories [lsort [lsearch -all -inline -glob $memories $unit.*]]
  if {[llength $lane_memories] != 5} {
    result "$unit memories" 0 "[llength $lane_memories] found, 5 expected: $lane_memories"
  }
  foreach memory $lane_memories {
    set arrival [latency $lane_clock [get_pins $memory/clk]]
    if {$arrival eq ""} {
      result "$memory clock" 0 "no clock arrival at its clk pin"
      continue
    }
    set worst ""
    set worst_pin ""
    foreach pin [get_pins $memory/* -filter "direction == input"] {
      if {[get_property $pin name] eq "clk"} continue
      set slack [hold_slack $pin]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
        set worst_pin [get_property $pin name]
      }
    }
    if {$worst eq ""} {
      result "$memory hold" 0 "no input pin has a hold check"
      continue
    }
    puts [format "     %-26s %8.1f %8.1f %8.1f  %s" $memory $arrival [expr {$mean - $arrival}] $worst $worst_pin]
  }
}

foreach clock {core_clk fab_clk} {
  set port_latencies [expr {[dict exists $port_skews $clock] ? [dict get $port_skews $clock] : {}}]
  if {[llength $port_latencies] == 0} {
    result "$clock port register skew" 0 "no port register has a clock arrival"
    continue
  }
  lassign [stats $port_latencies] earliest mean latest
  puts [format "     %-34s %.1f ps, %d registers from %.1f to %.1f ps" "$clock port register skew" \
    [expr {$latest - $earliest}] [llength $port_latencies] $earliest $latest]
}

if {$failures > 0} {
  puts "CLOCK REPORT FAILED at $corner: $failures misses"
  exit 1
}
puts "CLOCK REPORT PASSED at $corner"
