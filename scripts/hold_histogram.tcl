# Hold slack at the scan and data pins of the restitched database, before
# any hold repair, in 5 ps bins

source flow/common.tcl

read_kit
read_db [file join $build_dir restitch.odb]
set_layer_settings
set ::clock_tree_built 1
read_constraints constraints/edec_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach pin_name {SI D} {
  set bins {}
  set unconstrained 0
  foreach pin [get_pins -hierarchical */$pin_name] {
    set rise [get_property $pin slack_min_rise]
    set fall [get_property $pin slack_min_fall]
    if {$rise eq "" || $fall eq "" || min($rise, $fall) > 1e6} {
      incr unconstrained
      continue
    }
    set bin [expr {min(40, int(floor(min($rise, $fall) / 5.0)) * 5)}]
    dict incr bins $bin
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    set range [expr {$bin < 40 ? [format "%4d to %4d ps" $bin [expr {$bin + 5}]] : "  40 ps or more"}]
    puts [format "%-2s hold slack %s: %6d" $pin_name $range [dict get $bins $bin]]
  }
  puts "$pin_name pins without a hold check: $unconstrained"
}
