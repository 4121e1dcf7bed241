# ==================================================================
# picture.tcl    layout picture from a DEF
# ==================================================================

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
read_lef $::env(FLOW_SRAM_LEF)
read_def $::env(FLOW_PICTURE_DEF)

# Cells that an ECO added, where a list of them is given
if {[info exists ::env(FLOW_PICTURE_MARK)]} {
  set marks [open $::env(FLOW_PICTURE_MARK)]
  foreach name [split [read $marks] \n] {
    if {$name ne "" && ![string match #* $name]} {
      select -type Inst -name "^[regsub -all {[][$\\.^*+?(){}|]} $name {\\&}]\$" -highlight 0
    }
  }
  close $marks
}

# Supply straps and taps would hide the cells
save_image -resolution $::env(FLOW_PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(FLOW_PICTURE)
