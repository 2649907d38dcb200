# Connection changes on a routed DEF, for trials of the metal-only routing

source flow/common.tcl

# CHANGE_LIST holds "connect INSTANCE PIN NET" and "keep NET" lines. The
# changed DEF keeps every cell and wire, so the changed nets still carry
# their old wiring, and beside it go the changed nets (the old and the new
# net of each pin) and the nets whose wire above M5 stays.
set base_def $::env(CHANGE_DEF)
set change_list $::env(CHANGE_LIST)
foreach file [list $base_def $change_list] {
  if {![file exists $file]} {
    stop_flow "$file is missing"
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $base_def
set block [ord::get_db_block]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    stop_flow "no net $name"
  }
  return $net
}

set changed {}
set kept {}
set handle [open $change_list]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch [lindex $line 0] {
    connect {
      lassign $line - inst_name pin net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        stop_flow "no instance $inst_name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        stop_flow "$inst_name has no pin $pin"
      }
      set old [$iterm getNet]
      set new [find_net $net_name]
      if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
      }
      $iterm connect $new
      dict set changed $net_name 1
      puts "connect $inst_name/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
    }
    keep {
      find_net [lindex $line 1]
      dict set kept [lindex $line 1] 1
    }
    default {
      stop_flow "unread line in $change_list: $line"
    }
  }
}
close $handle
if {[dict size $changed] == 0} {
  stop_flow "$change_list changes no connection"
}

write_def [file join $build_dir changed.def]
foreach {file names} [list changed_nets.txt [dict keys $changed] kept_nets.txt [dict keys $kept]] {
  set handle [open [file join $build_dir $file] w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
}
puts "changed nets: [dict keys $changed]"
puts "kept upper wire: [dict keys $kept]"
