# Procedures of the scan stitching stages

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a net, through buffers, inverters and clock gates
set clock_roots {}
proc clock_root {net} {
  global clock_roots
  if {$net eq "NULL" || $net eq ""} {
    return none
  }
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set root none
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set root [[lindex $bterms 0] getName]
  } else {
    set source [driver $net]
    if {$source ne ""} {
      set inst [$source getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set root [clock_root [$iterm getNet]]
            break
          }
        }
      }
    }
  }
  dict set clock_roots $name $root
  return $root
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

proc connect_si {inst net} {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $net
}
