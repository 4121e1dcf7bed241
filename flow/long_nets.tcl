# ==================================================================
# long_nets.tcl    upper layers for long nets
# ==================================================================

# Sourced after flow/settings.tcl by the route stage and by the timing
# checks that make their own global route, so that both give the same
# nets the same layers.

source tools/net_routing.tcl

# Nets whose pins span more than long_net_length (half perimeter of their
# bounding box) keep to long_net_layers, clock nets too. Without it, the
# global route and the detailed router chose met1/met2 or met3/met4 for
# such a net each in its own way, and the estimate's wire resistance
# differed from the drawn one by up to seven times. Every other net is
# left free.
proc assign_long_net_layers {} {
  set long_nets {}
  set other_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    set span 0.0
    if {[llength $xs] > 1} {
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) /
                      double([[ord::get_db_block] getDbUnitsPerMicron])}]
    }
    if {$span > $::long_net_length} {
      lappend long_nets [$net getName]
    } else {
      lappend other_nets [$net getName]
    }
  }

  keep_net_layers $long_nets $other_nets $::long_net_layers
  return [llength $long_nets]
}
