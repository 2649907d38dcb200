# edec_1g, the 1 GHz grade: settings over the released levels'

# The core clock at 1.0 ns, every other budget as released.
set flow_sdc constraints/edec_1g_flow.sdc
set func_sdc constraints/edec_1g_func.sdc

# The whole flow runs on the updated kit: its Liberty copies mark the
# withdrawn cells, and its layer RC and extraction rules carry the added
# wire capacitance.
set level_kit_dir build/kit_update

# Repair aims this far past the clock at placement and global route, for what
# detailed routing takes from the estimate (8 to 20 ps in the functional
# ECO's runs on the same kit).
set setup_margin 20

# Synthesis folds constants across unit borders, so that no cell is left with
# a constant output. Our timer gives such a cell no slew, while sign-off times
# it (the kit-update ECO sized 35 of them up).
set synth_border_constants 1

# Memory clocks come from copies of the lane's clock gate beside each memory,
# so the lane's gated tree carries its registers alone. On the first routed
# try with copies the symbol leg was each lane's worst (49 to 70 ps at 30 ps
# of symbol advance), the peek path 8 to 13 ps better and lane 3's compare leg
# next (61 ps), while the context leg kept 112 ps or more. So the symbol
# memories take 40 ps and the descriptor memories 90 ps, which the context
# leg pays. The history memories keep the released 70 ps. Buffers down to x4
# serve the copies' feeds, because lane 0's symbol memory stood 57 ps early
# behind the weakest x8.
set memory_clock_gates 1
set memory_clock_advances {u_sym 40 u_desc0 90 u_desc1 90}
set memory_clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# The scan enable gets a planned tree at placement.
set scan_enable_tree 1
