# edec_spare, release 1.4's base: the 1 GHz grade with spare cell groups

source flow/edec_1g.tcl

set spare_cells 1
