# Procedures shared by the layout stages

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set stage_start [clock milliseconds]

proc stop_flow {message} {
  puts "ERROR: $message"
  exit 1
}

proc read_kit {{corners {slow fast}}} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
  set ::loaded_corners $corners
}

# A constraint that names nothing must stop the flow, so warnings that the
# constraints raise are counted and turned into an error. A second read in
# one session names the warnings that it expects.
proc read_constraints {sdc {expected {}}} {
  global dont_use_cells
  set log [file join $::build_dir sdc_read.log]
  log_begin $log
  read_sdc $sdc
  log_end
  set handle [open $log]
  set text [read $handle]
  close $handle
  set warnings 0
  foreach line [regexp -all -inline -line {^(?:Warning|\[WARNING).*$} $text] {
    if {![regexp {[A-Z]+-[0-9]+} $line code] || $code ni $expected} {
      incr warnings
    }
  }
  if {$warnings > 0} {
    puts $text
    stop_flow "$sdc raised $warnings warnings"
  }

  set_dont_use $dont_use_cells
}

# Needs the routing tracks, so it follows the floorplan.
proc set_layer_settings {} {
  global layer_rc_script signal_layers clock_layers clock_wire_layer
  source $layer_rc_script
  # The kit's clock estimate (51 ohm/mm) is far above the upper layers that
  # the trees are routed on, so clock wires are estimated as M5.
  set_wire_rc -clock -layer $clock_wire_layer
  # The kit gives M8 and M9 no resistance, which the drop analysis refuses.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
  write_db [file join $::build_dir $name.odb]
  write_def [file join $::build_dir $name.def]
}

proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}

# Every flop but the reset synchronizers and the stages of edec_sync, which
# synthesis lists by name.
proc scan_candidates {} {
  global scan_flop_map
  set synchronizers {}
  set handle [open [file join $::build_dir synchronizers.txt]]
  foreach name [split [read $handle] \n] {
    if {$name ne ""} {
      dict set synchronizers $name 1
    }
  }
  close $handle
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $master]} continue
    if {[dict exists $synchronizers [string map {\\ {}} [$inst getName]]]} continue
    lappend found $inst
  }
  return $found
}

proc report_slack_by_clock {} {
  foreach clock {core_clk fab_clk} {
    set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    set failing [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    puts [format "%-8s setup WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
      $clock [get_property [lindex $worst 0] slack] $tns [llength $failing]]
  }
}

proc report_cells_by_unit {} {
  set units {}
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_WELLTAP"} continue
    if {![regexp {^(u_[a-z0-9]+)\.} [$inst getName] -> unit]} {
      set unit "(top, repair)"
    }
    dict incr units $unit
  }
  puts "Cells by unit"
  foreach unit [lsort [dict keys $units]] {
    puts [format "  %-10s %7d" $unit [dict get $units $unit]]
  }
}

# Before the clock trees, the memories' clock pins carry the advance that
# the tree stage gives them, so that placement and setup repair time the
# memory paths as they will be, and hold at the memories is not padded for
# ideal clocks.
proc plan_memory_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [memory_clock_advance [$inst getName]] [get_pins [$inst getName]/clk]
    }
  }
  foreach {advance pin} $pins {
    dict lappend by_advance $advance $pin
  }
  dict for {advance group} $by_advance {
    set_clock_latency -$advance $group
  }
}

# A memory's planned advance, by its name within the lane (u_sym, u_desc0)
proc memory_clock_advance {name} {
  if {[regexp {\.(u_[a-z]+[0-9]*)\.u_mem$} $name -> memory] && [dict exists $::memory_clock_advances $memory]} {
    return [dict get $::memory_clock_advances $memory]
  }
  return $::memory_clock_advance
}

# The keep-out is the floorplan's only placement blockage.
proc keepout_box {} {
  set blockages [[ord::get_db_block] getBlockages]
  if {[llength $blockages] != 1} {
    stop_flow "expected the keep-out as the one placement blockage, found [llength $blockages]"
  }
  set box [[lindex $blockages 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box xmin ymin xmax ymax} {
  return [expr {[$box xMin] < $xmax && $xmin < [$box xMax] && [$box yMin] < $ymax && $ymin < [$box yMax]}]
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc is_fill_or_tap {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$master getName]]}]
}

# Worst slack and total negative slack of one clock's endpoints at one corner
proc clock_slack {clock corner side} {
  set paths [find_timing_paths -path_group $clock -path_delay $side -scenes $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $clock -path_delay $side -scenes $corner -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  return [list $wns $tns [llength $paths]]
}

# The figures of a stage, printed and kept in STAGE_figures.txt for the run
# records. Figures that only the stage knows (overflow, violations) come in
# as a list of names and values.
proc write_figures {stage {extra {}}} {
  global fast_vt_suffix
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
  set cells 0
  set fast_cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![is_fill_or_tap $master]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *$fast_vt_suffix [$master getName]]} {
        incr fast_cells
      }
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        incr buffers
      }
    }
  }

  set lines {}
  lappend lines "$stage"
  foreach corner $::loaded_corners {
    foreach clock {core_clk fab_clk} {
      foreach side {max min} label {setup hold} {
        lassign [clock_slack $clock $corner $side] wns tns failing
        if {$wns ne "none"} {
          set wns [format %.1f $wns]
        }
        lappend lines [format "%-6s %-5s %-8s WNS %8s ps  TNS %10.1f ps  failing %d" \
          $label $corner $clock $wns $tns $failing]
      }
    }
  }
  lappend lines [format "cells              %d (buffers %d)" $cells $buffers]
  lappend lines [format "cell area          %.1f um2" $cell_area]
  lappend lines [format "utilization        %.1f %% (cells, taps and macros over the core)" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  lappend lines [format "fast threshold     %.1f %% of cells" [expr {100.0 * $fast_cells / max($cells, 1)}]]
  lappend lines [format "slew violations    %d" [sta::max_slew_violation_count]]
  lappend lines [format "load violations    %d" [sta::max_capacitance_violation_count]]
  foreach {name value} $extra {
    lappend lines [format "%-18s %s" $name $value]
  }
  lappend lines [format "wall time          %.0f s" [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]

  set handle [open [file join $::build_dir ${stage}_figures.txt] w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

proc check_fast_vt_share {} {
  global fast_vt_max_share
  set share [fast_vt_share]
  if {$share > $fast_vt_max_share} {
    stop_flow [format "fast threshold cells are %.1f %% of all, over %.0f %%" \
      [expr {100 * $share}] [expr {100 * $fast_vt_max_share}]]
  }
}

proc fast_vt_share {} {
  global fast_vt_suffix
  set cells 0
  set fast_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill_or_tap $master]} continue
    incr cells
    if {[string match *$fast_vt_suffix [$master getName]]} {
      incr fast_cells
    }
  }
  return [expr {double($fast_cells) / max($cells, 1)}]
}

# Routed signal and clock wire, in um
proc routed_wire_length {} {
  set block [ord::get_db_block]
  set total 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr total [$wire getLength]
    }
  }
  return [expr {$total / double([$block getDbUnitsPerMicron])}]
}
