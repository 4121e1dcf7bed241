# ==================================================================
# picture.tcl    layout picture from a DEF
# ==================================================================

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
read_lef $::env(FLOW_SRAM_LEF)
read_def $::env(FLOW_PICTURE_DEF)

# Supply straps and taps would hide the cells
save_image -resolution $::env(FLOW_PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(FLOW_PICTURE)
