# Routed picture of the final edec layout

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [file join $::env(BUILD_DIR) final.def]

# Fill, the rails on M1 and M2 and the top straps hide the cells and the
# routing, so the picture leaves them out.
save_image -resolution 0.3 \
  -display_option {Instances/Physical/* false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(PICTURE)
