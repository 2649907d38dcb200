# Netlist of the placed design for the equivalence check

source flow/common.tcl

read_db [file join $build_dir place.odb]
set block [ord::get_db_block]
set netlist [file join $build_dir place.v]

# The flop of a register that synthesis kept under its own name
proc register_flop {register} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {*$_DFF*} $name] && [regsub {\$_DFF.*$} $name {}] eq $register} {
      return $inst
    }
  }
  stop_flow "no flop holds $register"
}

# With NETLIST_FAULT set, the copy for the bad-input test gets the restitch
# fault of the layout of 5e346ce: the input that reads bit 20 of the fabric
# write data moves to bit 37's flop, so bit 20 of every bitstream FIFO entry
# takes the wrong data. Only the netlist changes, never the database.
if {[info exists ::env(NETLIST_FAULT)]} {
  set source [register_flop {u_packet.u_fabric.write_data[20]}]
  set target [register_flop {u_packet.u_fabric.write_data[37]}]
  set source_net [[$source findITerm QN] getNet]
  set target_net [[$target findITerm QN] getNet]

  set pins {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
    }
  }
  if {[llength $pins] == 0} {
    stop_flow "[$source_net getName] feeds no functional input"
  }
  set pin [lindex [lsort -index 0 $pins] 0 1]
  set cell [$pin getInst]
  $pin disconnect
  $pin connect $target_net
  puts [format "Moved %s/%s (%s) from %s to %s" [$cell getName] [[$pin getMTerm] getName] \
    [[$cell getMaster] getName] [$source_net getName] [$target_net getName]]
  set netlist [file join $build_dir place_fault.v]
}

write_verilog -remove_cells [list $tap_master] $netlist
