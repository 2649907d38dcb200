# Hold slack before any hold repair, in 5 ps bins by pin class, on the
# restitched database (HOLD_STAGE names another stage)

source flow/common.tcl

set stage restitch
if {[info exists ::env(HOLD_STAGE)]} {
  set stage $::env(HOLD_STAGE)
}
read_kit
read_db [file join $build_dir $stage.odb]
set_layer_settings
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Hold slack by pin class on $stage.odb, placement estimate, worst of both corners"

# pin classes
set classes {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name eq "clk"} continue
      regsub {\[[0-9]+\]$} $pin_name {} bus
      dict lappend classes "SRAM $bus" "[$inst getName]/$pin_name"
    }
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    foreach pin_name {SI D} {
      if {[$inst findITerm $pin_name] ne "NULL"} {
        dict lappend classes "flop $pin_name" "[$inst getName]/$pin_name"
      }
    }
  }
}

set total_under 0
foreach class [lsort [dict keys $classes]] {
  set bins {}
  set unconstrained 0
  set under 0
  foreach name [dict get $classes $class] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set rise [get_property $pin slack_min_rise]
    set fall [get_property $pin slack_min_fall]
    if {$rise eq "" || $fall eq "" || min($rise, $fall) > 1e6} {
      incr unconstrained
      continue
    }
    set slack [expr {min($rise, $fall)}]
    if {$slack < $hold_margin} {
      incr under
    }
    set bin [expr {max(-40, min(40, int(floor($slack / 5.0)) * 5))}]
    dict incr bins $bin
  }
  puts [format "%-14s %6d pins, %5d under the %d ps hold margin, %d without a hold check" \
    $class [llength [dict get $classes $class]] $under $hold_margin $unconstrained]
  foreach bin [lsort -integer [dict keys $bins]] {
    if {$bin <= -40} {
      set range "below -35 ps   "
    } elseif {$bin >= 40} {
      set range "40 ps or more  "
    } else {
      set range [format "%4d to %4d ps" $bin [expr {$bin + 5}]]
    }
    puts [format "  %s %6d" $range [dict get $bins $bin]]
  }
  incr total_under $under
}
puts "pins under the hold margin in all: $total_under"
