# ==================================================================
# settings.tcl    route margin that the ECO's route-margin check must fail
# ==================================================================

# u_a/D meets the route margin on the ECO's global route and fails after
# routed extraction (an escape), and drifts by more than the margin;
# u_b/D and u_c/D stay within it.

set route_setup_margin  0.60
