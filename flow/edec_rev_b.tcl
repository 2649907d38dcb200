# edec_rev_b, revision B of the 1 GHz base: edec_spare's settings, with hold
# timed at TT as well and repaired again on the routed extraction

source flow/edec_spare.tcl

set flow_corners {slow typical fast}
set routed_hold_pass 1

# Port nets are estimated as extraction finds them at the die edge.
set port_net_estimate 1

# The routed hold pass takes what routing costs beyond this. On edec_spare
# the estimate lost 2.5 ps at FF to extraction at the 90th percentile of the
# endpoints, so 10 ps leaves the +6 ps goal with some 20 endpoints for that pass.
set hold_margin 10
