# edec global placement

source flow/common.tcl

read_kit
read_db [file join $build_dir scan.odb]
set_layer_settings
read_constraints $flow_sdc
plan_memory_clocks

# Every endpoint must be timed before placement starts.
set log [file join $build_dir check_setup.log]
log_begin $log
check_setup -verbose
log_end
set handle [open $log]
set findings [regexp -all -line {^(Warning|\[WARNING)} [read $handle]]
close $handle
if {$findings > 0} {
  stop_flow "check_setup found $findings gaps in the constraints"
}

# regions from the placed memories
set block [ord::get_db_block]
set core [$block getCoreArea]
set stacks {}
set stack_top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {^u_lane([0-3])\.(u_[a-z0-9]+)\.} [$inst getName] -> lane memory
  dict set stacks $lane $memory [$inst getBBox]
  set stack_top [expr {max($stack_top, [[$inst getBBox] yMax])}]
}
set margin [dbu $region_margin]
set band_edge [expr {$stack_top + [dbu $north_band_gap]}]

proc add_region {name boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  return [odb::dbGroup_create $region $name]
}

# Each lane takes its channel, from the core's south edge up to the band, and
# the free part of its column above the descriptor stack. Its output stream
# goes with it, next to the lane's token pins. The rest of the output unit
# joins no group: nearly all of its nets run to the four streams, and it
# settles beside them in the south band.
set members {}
foreach lane {0 1 2 3} {
  set west [lmap memory {u_desc0 u_desc1} { dict get $stacks $lane $memory }]
  set east [lmap memory {u_sym u_hist0 u_hist1} { dict get $stacks $lane $memory }]
  set channel_west [expr {[tcl::mathfunc::max {*}[lmap box $west { $box xMax }]] + $margin}]
  set channel_east [expr {[tcl::mathfunc::min {*}[lmap box $east { $box xMin }]] - $margin}]
  set column_west [tcl::mathfunc::min {*}[lmap box $west { $box xMin }]]
  set west_top [expr {[tcl::mathfunc::max {*}[lmap box $west { $box yMax }]] + $margin}]
  set group [add_region lane$lane [list \
    [list $channel_west [$core yMin] $channel_east $band_edge] \
    [list $column_west $west_top $channel_west $band_edge]]]
  lappend members u_lane$lane.* $group u_output.u_stream$lane.* $group
}
# The keep-out's own blockage keeps the north band's east end empty.
set group [add_region north [list [list [$core xMin] $band_edge [$core xMax] [$core yMax]]]]
lappend members u_table.* $group u_packet.* $group

foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  foreach {pattern group} $members {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      break
    }
  }
}

proc report_regions {} {
  foreach group [[ord::get_db_block] getGroups] {
    set boxes [[$group getRegion] getBoundaries]
    set outside 0
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set found 0
      foreach region_box $boxes {
        if {$x >= [$region_box xMin] && $x <= [$region_box xMax] && $y >= [$region_box yMin] && $y <= [$region_box yMax]} {
          set found 1
          break
        }
      }
      incr outside [expr {!$found}]
    }
    puts [format "  %-6s %6d cells, %4d outside" [$group getName] [llength [$group getInsts]] $outside]
  }
}

# A quick placement without timing, then the timed one
global_placement -skip_io -density $place_density
puts "Cells outside their regions"
report_regions

# The pins stay where release 1.0 handed them to the chip.
source flow/pin_positions.tcl

# The placer and the legalizer treat every region as a fence both ways, of
# any region type: a group's cells stay inside, and cells of no group are kept
# out of all regions. Buffers between units and the clock trees' cells join no
# group, so the timed placement adds no cells, and the regions are removed
# before buffering. Kept on, they had the clock stage move cells up to 208 um
# and left hold repair no room to legalize.
# With regions the placer's routing estimate reads about 40 times its target,
# against 1.2 without, and swelling cells on it spreads each unit over all of
# its region, so the timed placement goes without it.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
puts "Cells outside their regions"
report_regions
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Spare groups stand over the placed logic before the ports are buffered, so
# that their flops join the scan enable tree.
set spare_figures {}
if {$spare_cells} {
  source flow/spare_cells.tcl
}

# Every port that switches gets a buffer of its own.
estimate_parasitics -placement
buffer_ports
set scan_enable_figures {}
if {$scan_enable_tree} {
  source flow/scan_enable_tree.tcl
  build_scan_enable_tree
}
repair_design
connect_supplies

report_design_area
if {$scan_enable_tree} {
  set scan_enable_figures [scan_enable_summary]
}
write_figures global_place [concat $scan_enable_figures $spare_figures]
save_stage global_place
