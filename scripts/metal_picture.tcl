# The metal-only ECO's corner of the layout: the rerouted nets and the spares
# that the fix uses, highlighted on the routed design

source flow/settings.tcl

foreach name {BUILD_DIR PICTURE} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set build_dir $::env(BUILD_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [file join $build_dir final.def]
set block [ord::get_db_block]

proc read_names {path} {
  set handle [open $path]
  set names [lmap line [split [read $handle] \n] { expr {[string trim $line] eq "" ? [continue] : [lindex $line 0]} }]
  close $handle
  if {[llength $names] == 0} {
    puts "ERROR: $path lists nothing"
    exit 1
  }
  return $names
}

# the view spans the changed nets' cells and the spares, with a margin
set xmin 1e12
set ymin 1e12
set xmax -1e12
set ymax -1e12
proc take_box {box} {
  global xmin ymin xmax ymax
  set xmin [expr {min($xmin, [$box xMin])}]
  set ymin [expr {min($ymin, [$box yMin])}]
  set xmax [expr {max($xmax, [$box xMax])}]
  set ymax [expr {max($ymax, [$box yMax])}]
}
foreach name [read_names [file join $build_dir changed_nets.txt]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "ERROR: no net $name"
    exit 1
  }
  foreach iterm [$net getITerms] {
    take_box [[$iterm getInst] getBBox]
  }
  select -type Net -name $name -highlight 1
}
foreach name [read_names [file join $build_dir spares_used.txt]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "ERROR: no instance $name"
    exit 1
  }
  take_box [$inst getBBox]
  select -type Inst -name $name -highlight 0
}
set units [$block getDbUnitsPerMicron]
set margin 5.0
set area [list [expr {$xmin / double($units) - $margin}] [expr {$ymin / double($units) - $margin}] \
  [expr {$xmax / double($units) + $margin}] [expr {$ymax / double($units) + $margin}]]

save_image -area $area -width 1600 \
  -display_option {Instances/Physical/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(PICTURE)
