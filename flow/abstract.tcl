# edec abstract view

source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db [file join $build_dir final.odb]
set lef_file [file join $build_dir views edec.lef]
write_abstract_lef -bloat_occupied_layers $lef_file

# The bloated abstract blocks every layer over the whole die, the keep-out
# too. The chip places its monitor there, so the obstructions up to M4 and
# on the threshold layers are cut to the die less the keep-out.
set die [[ord::get_db_block] getDieArea]
lassign [lmap value [concat [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] [keepout_box]] { micron $value }] \
  die_xmin die_ymin die_xmax die_ymax keep_xmin keep_ymin keep_xmax keep_ymax
set open_rects {}
foreach {xmin ymin xmax ymax} [list \
    $die_xmin $die_ymin $die_xmax $keep_ymin \
    $die_xmin $keep_ymax $die_xmax $die_ymax \
    $die_xmin $keep_ymin $keep_xmin $keep_ymax \
    $keep_xmax $keep_ymin $die_xmax $keep_ymax] {
  if {$xmax > $xmin && $ymax > $ymin} {
    lappend open_rects [format "     RECT  %g %g %g %g ;" $xmin $ymin $xmax $ymax]
  }
}

set handle [open $lef_file]
set lines [split [read $handle] \n]
close $handle
set cut_layers {LVTN LVTP SLVTN SLVTP M1 V1 M2 V2 M3 V3 M4}
set output {}
set in_obs 0
set cut 0
set layers_cut 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set cut [expr {$layer in $cut_layers}]
    lappend output $line
    if {$cut} {
      lappend output {*}$open_rects
      incr layers_cut
    }
    continue
  }
  if {$in_obs && $cut && [regexp {^\s*RECT\s} $line]} continue
  lappend output $line
}
if {$layers_cut < 4} {
  stop_flow "$lef_file has obstructions on only $layers_cut of the layers up to M4"
}
set handle [open $lef_file w]
puts -nonewline $handle [join $output \n]
close $handle
puts "Abstract obstructions up to M4 leave the keep-out open on $layers_cut layers"
