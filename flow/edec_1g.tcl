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
