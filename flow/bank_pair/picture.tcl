source flow/common/tech_files.tcl

read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# The SRAM column, the west pins and the M4 wires between them. The other
# layers and the supply nets would cover the whole die at this scale.
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
  -display_option {Layers/M5 false} \
  $::env(PICTURE_PNG)
