# edec_rev_c, revision C of the 1 GHz base: revision B's settings, with the
# memories derated 1.6 at SS by the level's own constraints

source flow/edec_rev_b.tcl

# The SRAMs' late clock-to-output and setup check are 1.6 times their
# typical view (constraints/edec_rev_c_memories.sdc).
set flow_sdc constraints/edec_rev_c_flow.sdc
set func_sdc constraints/edec_rev_c_func.sdc
set shift_sdc constraints/edec_rev_c_shift.sdc

# Synthesis keeps the 1 GHz grade's implementation constraints. It has no
# clock tree, and the memories' clocks come from copies of the lane's clock
# gate that layout advances by 40 to 90 ps, so at the 1.6 derate it saw the
# memory paths 292 ps short with ideal clocks and relaxed the whole core
# clock for them (the trial of the plan's section "Revision C closure").
# The layout stages repair to the 1.6 derate from placement on.
set synth_sdc constraints/edec_1g_flow.sdc

# Memory clocks. With the lane patch the symbol memory's read data kept 38 to
# 48 ps at global route and the descriptor read data into its address 6 to
# 47 ps, so the symbol memory takes 25 ps instead of 40 and the descriptor
# memories 100 instead of 90, within their inputs' 79 ps. The trees gave
# lane 0's and lane 3's first descriptor memory 88 and 66 ps of that.
set memory_clock_advances {u_sym 25 u_desc0 100 u_desc1 100}
