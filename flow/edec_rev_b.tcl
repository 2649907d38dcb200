# edec_rev_b, revision B of the 1 GHz base: edec_spare's settings, with hold
# timed at TT as well and repaired again on the routed extraction

source flow/edec_spare.tcl

# Repair and routing time hold at TT as well as FF. The clock trees keep the
# two corners: with the typical corner loaded the tree builder made core_clk
# 16 to 18 ps longer, and the scan enable's bound missed by 41 ps at SS.
set flow_corners {slow typical fast}
set routed_hold_pass 1

# The error mask fix adds a term to the configuration enable, and synthesis
# builds the header decode as a NOR5 behind an inverter and an OR5.
set spare_header_decode {NOR5* 4}

# Port nets are estimated as extraction finds them at the die edge.
set port_net_estimate 1

# The routed hold pass takes what routing costs beyond this. On edec_spare
# the estimate lost 2.5 ps at FF to extraction at the 90th percentile of the
# endpoints, so 10 ps leaves the +6 ps goal with some 20 endpoints for that pass.
set hold_margin 10

# The reroute of the pass's own nets cost 0.1 ps or less at TT and FF on its
# first two tries (edec_spare's and this level's routed layouts), so the pass
# aims 2 ps past the goal.
set routed_hold_reroute 2.0

# The chip's monitor may route M1 to M4 up to the keep-out's edge, so the
# block keeps M4's wide-metal spacing from it (the plan, Release 1.5).
set keepout_halo 0.072
