# ==================================================================
# settings.tcl    stage margins that the margin check must fail
# ==================================================================

# Endpoint u_a/D meets both margins before routing and fails after
# extraction. u_b/D fails too but stays below the margins, and u_c/D
# meets every stage.

set place_setup_margin  0.30
set cts_setup_margin    0.10
