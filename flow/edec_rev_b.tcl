# edec_rev_b, revision B of the 1 GHz base: edec_spare's settings, with hold
# timed at TT as well and repaired again on the routed extraction

source flow/edec_spare.tcl

set flow_corners {slow typical fast}
set routed_hold_pass 1

# The chip's monitor may route M1 to M4 up to the keep-out's edge, so the
# block keeps M4's wide-metal spacing from it (the plan, Release 1.5).
set keepout_halo 0.072
