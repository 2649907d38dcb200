# edec timing repair behind the clock trees

source flow/common.tcl
source flow/port_nets.tcl

read_kit $flow_corners
read_db [file join $build_dir restitch.odb]
set_layer_settings

# Port budgets count from the registers' mean clock arrival once the trees
# stand, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_port_nets
report_slack_by_clock

# Setup binds at the slow corner and hold at the fast one. Both are loaded,
# so each repair sees every corner.
repair_timing -setup -setup_margin $setup_margin
repair_hold_port_nets $hold_margin

# Hold repair puts its weakest delay cells on the descriptor memories'
# shared write data nets, whose 47 um and two pins they can't drive within
# the slew limit, so the design rules are repaired after it.
repair_design
repair_hold_port_nets $hold_margin

detailed_placement
check_placement -verbose
connect_supplies

check_fast_vt_share

estimate_port_nets
report_design_area
write_figures repair
save_stage repair
