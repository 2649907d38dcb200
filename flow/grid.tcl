# edec power grid

source flow/common.tcl

read_kit
read_db [file join $build_dir floorplan.odb]
set_layer_settings

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 and M6 straps at the stock pitch, M7 straps, and an
# M8 and M9 mesh whose M9 straps are the block's pins. Each level is a real
# strap, so no via stack has to land on a bare pad.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts closer than these break the V6 and V8 spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The memories' supply pins are M4 rails, reached by the M5 straps over them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters -halo 2.0
add_pdn_connect -grid memories -layers {M4 M5}

# The halo is blocked on M1 to M4 while the grid is built, so that pdngen
# ends the rails and their via arrays short of it. A via array runs the
# whole rail, so cutting it afterwards would disconnect the M1 rail.
set halo_obstructions {}
if {$keepout_halo > 0} {
  lassign [keepout_box] keepout_xmin keepout_ymin keepout_xmax keepout_ymax
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [micron [$site getWidth]]
  set row_height [micron [$site getHeight]]
  set halo_xmin [expr {$keepout_xmin - [dbu [expr {ceil($keepout_halo / $site_width - 1e-6) * $site_width}]]}]
  set halo_ymin [expr {$keepout_ymin - [dbu [expr {ceil($keepout_halo / $row_height - 1e-6) * $row_height}]]}]
  foreach layer_name $keepout_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend halo_obstructions [odb::dbObstruction_create [ord::get_db_block] $layer $halo_xmin $halo_ymin $keepout_xmax $keepout_ymax]
  }
}

pdngen

foreach obstruction $halo_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# A strap across the keep-out's edge would leave its vias outside as bare
# pads, so the offsets above must keep every strap off both edges.
lassign [keepout_box] keepout_xmin keepout_ymin keepout_xmax keepout_ymax
foreach net_name {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
      if {[[$box getTechLayer] getName] ni {M5 M6 M7}} continue
      set across_x [expr {[$box xMin] < $keepout_xmin && $keepout_xmin < [$box xMax] && [$box yMax] > $keepout_ymin}]
      set across_y [expr {[$box yMin] < $keepout_ymin && $keepout_ymin < [$box yMax] && [$box xMax] > $keepout_xmin}]
      if {($across_x && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]) || ($across_y && [$box xMax] - [$box xMin] > [$box yMax] - [$box yMin])} {
        stop_flow "a [[$box getTechLayer] getName] strap of $net_name runs along the keep-out's edge at [micron [$box xMin]] [micron [$box yMin]]"
      }
    }
  }
}

# Nothing of the grid below M8 may enter the keep-out, and no via at all.
# This takes out the via stacks with their fill and cuts the M5 straps.
lassign [keepout_box] keepout_xmin keepout_ymin keepout_xmax keepout_ymax
set removed 0
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![overlaps $box $keepout_xmin $keepout_ymin $keepout_xmax $keepout_ymax]} continue
      if {[$box isVia]} {
        odb::dbSBox_destroy $box
        incr removed
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} continue
      if {$layer ni {M5 M6 M7} || [$box getWireShapeType] ne "STRIPE"} {
        odb::dbSBox_destroy $box
        incr removed
        continue
      }
      # Straps on M5 to M7 stop at the keep-out's edge: vertical ones at its
      # south edge, horizontal ones at its west edge.
      set xmin [$box xMin]
      set ymin [$box yMin]
      set xmax [$box xMax]
      set ymax [$box yMax]
      set type [$box getWireShapeType]
      set tech_layer [$box getTechLayer]
      odb::dbSBox_destroy $box
      incr removed
      if {$ymax - $ymin > $xmax - $xmin} {
        if {$ymin < $keepout_ymin} {
          odb::dbSBox_create $wire $tech_layer $xmin $ymin $xmax $keepout_ymin $type
        }
      } elseif {$xmin < $keepout_xmin} {
        odb::dbSBox_create $wire $tech_layer $xmin $ymin $keepout_xmin $ymax $type
      }
    }
  }
}
puts "grid shapes removed or cut at the keep-out: $removed"

# nothing of the grid on M1 to M4 in the halo
if {$keepout_halo > 0} {
  set top_level [[[ord::get_db_tech] findLayer [lindex $keepout_layers end]] getRoutingLevel]
  set in_halo 0
  foreach net_name {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![overlaps $box $halo_xmin $keepout_ymin $keepout_xmin $keepout_ymax] && ![overlaps $box $halo_xmin $halo_ymin $keepout_xmax $keepout_ymin]} continue
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level [[$box getTechLayer] getRoutingLevel]
        }
        if {$level <= $top_level} {
          incr in_halo
        }
      }
    }
  }
  if {$in_halo > 0} {
    stop_flow "$in_halo grid shapes on M1 to M4 lie in the keep-out's halo"
  }
  puts [format "grid clear of the keep-out's halo (%.3f um west, %.3f um south)" \
    [micron [expr {$keepout_xmin - $halo_xmin}]] [micron [expr {$keepout_ymin - $halo_ymin}]]]
}

connect_supplies
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

save_stage grid
