# edec_rev_b, revision B of the 1 GHz base: edec_spare's settings, with hold
# timed at TT as well and repaired again on the routed extraction

source flow/edec_spare.tcl

# Repair and routing time hold at TT as well as FF. The clock trees keep the
# two corners, because with the typical corner loaded the tree builder made
# core_clk 34 ps longer and left the scan enable's bound 41 ps short.
set flow_corners {slow typical fast}
set routed_hold_pass 1

# The error mask fix adds a term to the configuration enable, and synthesis
# builds the header decode as a NOR5 behind an inverter and an OR5.
set spare_header_decode {NOR5* 4}
