# ==================================================================
# settings.tcl    stage margins for the drift split's bad paths
# ==================================================================

set place_setup_margin  0.70
set cts_setup_margin    0.40
set route_setup_margin  0.25
