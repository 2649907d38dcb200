# Token loop legs at SS and scan-link hold at FF, on one database at one RC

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
set check [setting LOOP_CHECK]
set rc [setting LOOP_RC]
set database [need_file [setting LOOP_DATABASE]]
set spef [setting LOOP_SPEF]
if {$spef ne "placement"} {
  need_file $spef
}
set out_dir [setting LOOP_OUT]
set kit_update_dir [setting LOOP_KIT none]
switch $check {
  setup {
    set libs $slow_libs
    set sdc $func_sdc
  }
  hold {
    set libs $fast_libs
    set sdc $shift_sdc
  }
  default {
    fail "LOOP_CHECK is $check, not setup or hold"
  }
}

# The kit update must hold a copy of every standard-cell Liberty, or the
# session would quietly time the new RC with the old cells. The SRAMs have
# one view, which the update leaves alone.
if {$kit_update_dir ne "none"} {
  set libs [lmap lib $libs {
    if {$lib in $macro_libs} {
      need_file $lib
    } else {
      need_file [file join $kit_update_dir lib [file tail $lib]]
    }
  }]
  set rules [need_file [file join $kit_update_dir rcx_patterns.rules]]
  set layer_rc [need_file [file join $kit_update_dir setRC.tcl]]
} else {
  set libs [lmap lib $libs { need_file $lib }]
  set rules [need_file $rc_rules]
  set layer_rc [need_file $layer_rc_script]
}
file mkdir $out_dir
set label ${rc}_$check

# design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $database

if {$spef ne "placement"} {
  read_spef $spef

  # A driver that the SPEF misses times as a bare pin, which flatters the
  # path, so only drivers without loads may go unannotated.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr unannotated
      puts "unannotated driver with loads: $name"
    }
  }
  if {$unannotated > 0} {
    fail "$spef leaves $unannotated loaded drivers of $database without parasitics"
  }
  set clocks propagated
} else {
  # The flow's procedures take a build folder, which nothing here writes to.
  if {![info exists ::env(BUILD_DIR)] || $::env(BUILD_DIR) eq ""} {
    set ::env(BUILD_DIR) $out_dir
  }
  source flow/common.tcl
  set layer_rc_script $layer_rc
  set_layer_settings

  # Before the trees every clock port drives its gates and registers itself,
  # and behind them a tree buffer or inverter alone.
  set clocks propagated
  foreach port {core_clk fab_clk} {
    foreach iterm [[[ord::get_db_block] findNet $port] getITerms] {
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set clocks ideal
      }
    }
  }
}

# The port budgets in the SDC take their reference from the propagated tree,
# and on ideal clocks from the clock pin.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set sdc_log [file join $out_dir sdc_$label.log]
log_begin $sdc_log
read_sdc $sdc
log_end
set handle [open $sdc_log]
set sdc_warnings [regexp -all -line {^(?:Warning|\[WARNING).*$} [read $handle]]
close $handle
if {$sdc_warnings > 0} {
  fail "$sdc raised $sdc_warnings warnings, see $sdc_log"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  plan_memory_clocks
}
if {$spef eq "placement"} {
  estimate_parasitics -placement
}

set scenes [sta::scenes]
if {[llength $scenes] != 1} {
  fail "expected one timing corner, found [llength $scenes]"
}
set scene [lindex $scenes 0]

# The loop's four cycles: the context and cluster into the descriptor
# address, the compare into the symbol address, the symbol into the hybrid
# registers, and the value into the queue and the window. The context leg
# takes any start, so that the table bus is among them. The peek leg is the
# compare's other start, the registered head bits into the symbol address.
set legs {context compare peek symbol value}

proc leg_pins {lane leg} {
  set lane_data [get_pins -quiet u_lane$lane.*/D]
  switch $leg {
    context {
      set from all
      set to [get_pins -quiet u_lane$lane.u_desc*.u_mem/addr_in*]
    }
    compare {
      set from [get_pins -quiet u_lane$lane.u_desc*.u_mem/rd_out*]
      set to [get_pins -quiet u_lane$lane.u_sym.u_mem/addr_in*]
    }
    peek {
      set from [get_pins -quiet u_lane$lane.head_bits*/* -filter "direction == output"]
      set to [get_pins -quiet u_lane$lane.u_sym.u_mem/addr_in*]
    }
    symbol {
      set from [get_pins -quiet u_lane$lane.u_sym.u_mem/rd_out*]
      set to $lane_data
    }
    value {
      set from {}
      foreach register {hybrid_* extra_bits* token_length* token_overflow* token_underrun*} {
        lappend from {*}[get_pins -quiet u_lane$lane.$register/* -filter "direction == output"]
      }
      set to $lane_data
    }
  }
  if {[llength $from] == 0 || [llength $to] == 0} {
    fail "lane $lane $leg: no pins ([llength $from] start, [llength $to] end)"
  }
  return [list $from $to]
}

proc worst_leg_path {lane leg} {
  lassign [leg_pins $lane $leg] from to
  set options [list -path_delay max -to $to]
  if {$from ne "all"} {
    lappend options -from $from
  }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    fail "lane $lane $leg: no timed path"
  }
  return [lindex $paths 0]
}

# Logic is the delay from the start pin to the end, and levels count every
# cell on the way, hold buffers included. Wire delay is the arrival gained on
# the nets, and the wire share is wire capacitance over all load on the nets
# that the path drives.
proc path_figures {path} {
  global scene
  set levels 0
  set hold_buffers 0
  set hold_delay 0.0
  set wire_delay 0.0
  set wire_cap 0.0
  set total_cap 0.0
  set start ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      if {$previous ne ""} {
        incr levels
        if {[string match HB* [get_property [get_property $pin instance] ref_name]]} {
          incr hold_buffers
          set hold_delay [expr {$hold_delay + $arrival - $previous}]
        }
      }
      set net [$pin net]
      set wire_cap [expr {$wire_cap + [$net wire_capacitance $scene max]}]
      set total_cap [expr {$total_cap + [$net capacitance $scene max]}]
    } elseif {$previous ne ""} {
      set wire_delay [expr {$wire_delay + $arrival - $previous}]
    }
    if {$start eq ""} {
      set start $arrival
    }
    set previous $arrival
  }
  return [dict create \
    slack [format %.1f [get_property $path slack]] \
    arrival [format %.1f [get_property $path arrival]] \
    logic [format %.1f [expr {[get_property $path arrival] - $start}]] \
    levels $levels \
    hold_buffers $hold_buffers \
    hold_delay [format %.1f $hold_delay] \
    wire_delay [format %.1f $wire_delay] \
    wire_share [format %.1f [expr {100.0 * $wire_cap / $total_cap}]] \
    from [get_full_name [get_property $path startpoint]] \
    to [get_full_name [get_property $path endpoint]]]
}

proc loop_rows {} {
  set rows {}
  foreach lane {0 1 2 3} {
    foreach leg $::legs {
      dict set rows "$lane $leg" [path_figures [worst_leg_path $lane $leg]]
    }
  }
  return $rows
}

proc scan_pins {} {
  set pins {}
  foreach pin [get_pins -quiet -hierarchical */SI] {
    if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    fail "no scan flop SI pin found"
  }
  return $pins
}

proc hold_slack {pin} {
  set rise [get_property $pin slack_min_rise]
  set fall [get_property $pin slack_min_fall]
  if {$rise eq "" || $fall eq "" || min($rise, $fall) > 1e6} {
    return ""
  }
  return [expr {min($rise, $fall)}]
}

proc worst_scan_path {from pins} {
  set options [list -path_delay min -to $pins]
  if {$from ne ""} {
    lappend options -from $from
  }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    fail "no hold path into the scan pins[expr {$from eq "" ? "" : " from the scan inputs"}]"
  }
  set path [lindex $paths 0]
  return [dict create \
    slack [format %.1f [get_property $path slack]] \
    from [get_full_name [get_property $path startpoint]] \
    to [get_full_name [get_property $path endpoint]]]
}

proc hold_rows {} {
  set pins [scan_pins]
  set bins {}
  foreach bin {below5 5to10 10to15 15to20 20to30 30to50 50up} {
    dict set bins $bin 0
  }
  set untimed 0
  foreach pin $pins {
    set slack [hold_slack $pin]
    if {$slack eq ""} {
      incr untimed
      continue
    }
    set bin [expr {$slack < 5 ? "below5" : $slack < 10 ? "5to10" : $slack < 15 ? "10to15" : \
      $slack < 20 ? "15to20" : $slack < 30 ? "20to30" : $slack < 50 ? "30to50" : "50up"}]
    dict incr bins $bin
  }
  if {$untimed > 0} {
    fail "$untimed scan pins have no hold check in shift mode"
  }

  # Chain heads take scan_in straight from a port, every other SI pin a link.
  set ports [get_ports scan_in*]
  set rows [dict create pins [llength $pins] bins $bins \
    worst [worst_scan_path "" $pins] head [worst_scan_path $ports $pins]]
  set head_paths [find_timing_paths -path_delay min -from $ports -to $pins \
    -group_path_count 1000 -endpoint_path_count 1]
  set heads {}
  foreach path $head_paths {
    dict set heads [get_full_name [get_property $path endpoint]] 1
  }
  set links {}
  foreach pin $pins {
    if {![dict exists $heads [get_full_name $pin]]} {
      lappend links $pin
    }
  }
  dict set rows heads [dict size $heads]
  dict set rows link [worst_scan_path "" $links]
  return $rows
}

# figures
set figures_file [file join $out_dir $label.txt]
set lines {}
if {$check eq "setup"} {
  set rows [loop_rows]
  dict for {key row} $rows {
    lappend lines [list $key $row]
  }

  # the memory legs among the worst core_clk endpoints, and the worst path
  # that starts at no lane memory
  set worst [find_timing_paths -path_delay max -path_group core_clk -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $worst] < 100} {
    fail "only [llength $worst] core_clk endpoints timed"
  }
  set loop_ends 0
  set outside ""
  set rank 0
  foreach path $worst {
    if {[regexp {^u_lane[0-3]\.u_(desc[01]|sym)\.u_mem/rd_out} [get_full_name [get_property $path startpoint]]]} {
      if {$rank < 100} {
        incr loop_ends
      }
    } elseif {$outside eq ""} {
      set outside $path
    }
    incr rank
  }
  if {$outside eq ""} {
    fail "every one of the worst [llength $worst] core_clk endpoints starts at a loop memory"
  }
  foreach {key path} [list design [lindex $worst 0] outside $outside] {
    lappend lines [list $key [dict create \
      slack [format %.1f [get_property $path slack]] \
      from [get_full_name [get_property $path startpoint]] \
      to [get_full_name [get_property $path endpoint]]]]
  }
  lappend lines [list share [dict create loop_ends $loop_ends endpoints 100]]
} else {
  set rows [hold_rows]
  foreach key {worst head link} {
    lappend lines [list $key [dict get $rows $key]]
  }
  lappend lines [list pins [dict create all [dict get $rows pins] heads [dict get $rows heads]]]
  lappend lines [list bins [dict get $rows bins]]
}

# On a routed database the SPEF is extracted again with the rules that name
# its RC, and the figures must come out the same, so that a stale or swapped
# SPEF stops here. A placed database has no wires to extract.
if {$spef ne "placement"} {
  set check_spef [file join $out_dir rules_check_$label.spef]
  extract_parasitics -ext_model_file $rules
  write_spef $check_spef
  read_spef $check_spef
  file delete $check_spef
  if {$check eq "setup"} {
    set again [loop_rows]
    dict for {key row} $rows {
      set before [dict get $row slack]
      set after [dict get $again $key slack]
      if {abs($before - $after) > 0.1} {
        fail "lane [lindex $key 0] [lindex $key 1]: $before ps from $spef, $after ps extracted with $rules"
      }
    }
  } else {
    set before [dict get $rows worst slack]
    set after [dict get [worst_scan_path "" [scan_pins]] slack]
    if {abs($before - $after) > 0.1} {
      fail "scan hold: $before ps from $spef, $after ps extracted with $rules"
    }
  }
  puts "$spef matches a new extraction with $rules"
}

set handle [open $figures_file w]
puts $handle "# $label: $database, $spef, $sdc"
foreach line $lines {
  puts $handle $line
}
close $handle

# report
puts ""
if {$spef ne "placement"} {
  puts "$label: [file tail $database] with [file tail $spef], $sdc"
} else {
  puts "$label: [file tail $database] with placement parasitics and $clocks clocks, $sdc"
}
if {$check eq "setup"} {
  puts [format "%-4s %-7s %8s %8s %8s %6s %5s %8s %8s %6s  %s" \
    lane leg slack arrival logic levels hold hold_ps wire_ps wire% "from -> to"]
  dict for {key row} $rows {
    dict with row {
      puts [format "%-4s %-7s %8.1f %8.1f %8.1f %6d %5d %8.1f %8.1f %6.1f  %s -> %s" {*}$key \
        $slack $arrival $logic $levels $hold_buffers $hold_delay $wire_delay $wire_share $from $to]
    }
  }
  foreach line [lrange $lines end-2 end] {
    lassign $line key row
    if {$key eq "share"} {
      puts "paths from lane memories among the worst [dict get $row endpoints] core_clk endpoints: [dict get $row loop_ends]"
    } else {
      puts [format "core_clk worst setup, %-8s %6.1f ps  %s -> %s" \
        [expr {$key eq "design" ? "all" : "no memory"}] [dict get $row slack] [dict get $row from] [dict get $row to]]
    }
  }
} else {
  foreach {key name} {worst "every SI pin" head "chain heads" link "scan links"} {
    set row [dict get $rows $key]
    puts [format "worst hold, %-13s %7.1f ps  %s -> %s" $name [dict get $row slack] [dict get $row from] [dict get $row to]]
  }
  puts "SI pins [dict get $rows pins], of them chain heads [dict get $rows heads]"
  dict for {bin count} [dict get $rows bins] {
    puts [format "hold slack %-10s ps %6d" [string map {to " to " below "below " up " or more"} $bin] $count]
  }
}

# against the old RC
set before_file [setting LOOP_BEFORE none]
if {$before_file ne "none"} {
  set handle [open [need_file $before_file]]
  set before {}
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line]} continue
    dict set before [lindex $line 0] [lindex $line 1]
  }
  close $handle
  puts ""
  puts "difference to [file tail $before_file] (new minus old)"
  foreach line $lines {
    lassign $line key row
    if {![dict exists $before $key]} {
      fail "$before_file has no row for $key"
    }
    set old [dict get $before $key]
    if {[dict exists $row slack]} {
      set text [format "%-13s slack %+6.1f ps" $key [expr {[dict get $row slack] - [dict get $old slack]}]]
      if {[dict exists $row arrival]} {
        append text [format ", arrival %+6.1f ps, logic %+6.1f ps, levels %+d, wire %+5.1f ps, wire share %+5.1f points" \
          [expr {[dict get $row arrival] - [dict get $old arrival]}] \
          [expr {[dict get $row logic] - [dict get $old logic]}] \
          [expr {[dict get $row levels] - [dict get $old levels]}] \
          [expr {[dict get $row wire_delay] - [dict get $old wire_delay]}] \
          [expr {[dict get $row wire_share] - [dict get $old wire_share]}]]
      }
      if {[dict get $row from] ne [dict get $old from] || [dict get $row to] ne [dict get $old to]} {
        append text ", another path"
      }
      puts $text
    } elseif {$key eq "share"} {
      puts [format "%-13s %+d of the worst %d core_clk endpoints" $key \
        [expr {[dict get $row loop_ends] - [dict get $old loop_ends]}] [dict get $row endpoints]]
    } elseif {$key eq "bins"} {
      dict for {bin count} $row {
        puts [format "hold slack %-10s ps %+6d" [string map {to " to " below "below " up " or more"} $bin] \
          [expr {$count - [dict get $old $bin]}]]
      }
    }
  }
}
puts "figures written to $figures_file"
