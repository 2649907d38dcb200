# edec_rev_c_900, revision C's database at the 900 MHz grade. Nothing is
# built from these settings. The scripts that time a level by its settings
# (clock report, memory budget, views check) read the 900 MHz constraints.

source flow/edec_rev_c.tcl

set func_sdc constraints/edec_rev_c_900_func.sdc
