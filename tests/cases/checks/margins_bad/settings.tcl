# ==================================================================
# settings.tcl    stage margins that the margin check must fail
# ==================================================================

# Every endpoint passes after routing. u_a/D drifts by more than the
# placement and clock-tree margins, u_b/D and u_c/D stay within every
# margin, and the route stage holds all three.

set place_setup_margin  0.30
set cts_setup_margin    0.10
set route_setup_margin  0.10
