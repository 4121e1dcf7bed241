# ==================================================================
# eco_read.tcl    ECO step 1: base timing, the plan, the base clock trees
# ==================================================================

# ------------------------------------------------------------------
# Base timing
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $::env(FLOW_DIR)/base.spef
read_spef $::env(FLOW_DIR)/base.spef

set slacks_before [worst_slacks]

set port_clocks   {}
set base_range    {}
set base_arrivals {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_full_name $source] [get_name $clock]
  }
  if {[llength [get_property $clock sources]]} {
    set arrivals [register_arrivals [get_name $clock]]
    set base_arrivals [dict merge $base_arrivals $arrivals]
    set values [lsort -real [dict values $arrivals]]
    dict set base_range [get_name $clock] [list [lindex $values 0] [lindex $values end]]
    puts [format "report: base %s arrival %.3f to %.3f ns over %d registers" [get_name $clock] \
      [lindex $values 0] [lindex $values end] [llength $values]]
  }
}

# ------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------

# The base layout's netlist, against which the plan matches the patched
# synthesis and applies the written change
set base_netlist ${out}_base.v
write_verilog $base_netlist
set plan_file ${out}_plan.txt
puts [exec python3 flow/eco_plan.py --netlist $::env(ECO_NETLIST) --base $base_netlist \
  --liberty {*}$::env(FLOW_SLOW_LIBS) --top $design --change $::env(ECO_CHANGE) --output $plan_file]

set targets    {}
set removals   {}
set reads      {}
set cone_cells {}
set plan_pins  {}
set clock_pins {}
set leaves     {}
set plan [open $plan_file]
foreach line [split [read $plan] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  set fields [lassign $line kind]
  switch $kind {
    target  {lappend targets $fields}
    remove  {lappend removals [lindex $fields 0]}
    reads   {dict lappend reads [lindex $fields 0] [lindex $fields 1]}
    cell    {lappend cone_cells $fields}
    pin     {lappend plan_pins $fields}
    clock   {lappend clock_pins $fields}
    leaf    {dict set leaves [lindex $fields 0] [lrange $fields 1 end]}
    default {error "unread plan line: $line"}
  }
}
close $plan

# ------------------------------------------------------------------
# Clock trees of the base
# ------------------------------------------------------------------

# Every net below each clock port, through clock buffers and gates, with
# the base arrival at its loads. The trunk, its taps and pads are the
# nets from the port down to each trunk cell, and the trunk cells' own.
set clock_masters [read_list $::env(FLOW_CLOCK_CELLS)]

set new_set     {}
set tree_nets   {}
set trunk_cells {}
foreach bterm [$block getBTerms] {
  if {![dict exists $port_clocks [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set level [list [$bterm getNet]]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      set pins [load_pins $net]
      set arrival [expr {[llength $pins] ? [mean [pin_arrivals $pins]] : ""}]
      dict set tree_nets [$net getName] [dict create root [$bterm getName] \
        trunk [expr {[llength [$net getBTerms]] > 0}] arrival $arrival]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set through [expr {$master in $clock_masters && $pin eq "A"}]
        if {$through && $master eq $clock_trunk_cell} {
          lappend trunk_cells $inst
        }
        if {!$through && !([is_gate $master] && $pin eq $clock_gate_in)} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set level $next
  }
}

foreach inst $trunk_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set tree_nets [[$iterm getNet] getName] trunk 1
    }
  }
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && [dict exists $tree_nets [$net getName]] &&
         ![dict get $tree_nets [$net getName] trunk]} {
    dict set tree_nets [$net getName] trunk 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# ------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
