# ==================================================================
# eco_scan.tcl    ECO step 5: new flops in the scan chains
# ==================================================================

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

set chains {}
set chain_file [open $::env(ECO_BASE_DIR)/scan_chains.txt]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) (\S+)$} $line -> chain port]} {
    dict set chains $chain [list [list head $port]]
  } elseif {[regexp {^  lockup (\S+) (\S+) (\S+)$} $line -> name from to]} {
    dict lappend chains $chain [list lockup $name $from $to]
  } elseif {[regexp {^  (\S+) through (.*)$} $line -> port rest]} {
    dict lappend chains $chain [list out $port $rest]
  } elseif {[regexp {^  (\S+) (\S+) (rise|fall)$} $line -> name clock edge]} {
    dict lappend chains $chain [list cell $name $clock $edge]
  } elseif {[string trim $line] ne ""} {
    error "unread scan chain line: $line"
  }
}
close $chain_file

# Each new flop goes between the two neighbouring flops of its clock
# that it lengthens the chain least, in a chain that keeps the lengths
# within the stitching's balance
set lengths_before [lmap {chain items} $chains {chain_length $items}]
set lengths $lengths_before
foreach inst $new_registers {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set edge rise
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set edge fall
  }
  set clock [clock_root $clock_pin]
  if {$clock eq ""} {
    error "[$inst getName] is not clocked from a clock port"
  }
  set location [centre $inst]
  set best ""
  dict for {chain items} $chains {
    if {![balanced [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]]} {
      continue
    }
    for {set index 1} {$index < [llength $items] - 1} {incr index} {
      lassign [lindex $items $index] kind_a name_a clock_a
      lassign [lindex $items [expr {$index + 1}]] kind_b name_b clock_b
      if {$kind_a ne "cell" || $kind_b ne "cell" || $clock_a ne $clock || $clock_b ne $clock} {
        continue
      }
      set a [centre [$block findInst $name_a]]
      set b [centre [$block findInst $name_b]]
      set cost [expr {[span $a $location] + [span $location $b] - [span $a $b]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $index $name_b]
      }
    }
  }
  if {$best eq ""} {
    error "no chain takes [$inst getName]"
  }
  lassign $best cost chain index name_b
  set next_in [[$block findInst $name_b] findITerm SCD]
  set net [$next_in getNet]
  $next_in disconnect
  $scan_in connect $net
  $next_in connect [[$inst findITerm Q] getNet]
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] \
    [list cell [$inst getName] $clock $edge]]
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}

set chain_file [open $::env(FLOW_DIR)/scan_chains.txt w]
dict for {chain items} $chains {
  foreach item $items {
    switch [lindex $item 0] {
      head   {puts $chain_file "chain $chain [lindex $item 1]"}
      cell   {puts $chain_file "  [lindex $item 1] [lindex $item 2] [lindex $item 3]"}
      lockup {puts $chain_file "  lockup [lindex $item 1] [lindex $item 2] [lindex $item 3]"}
      out    {puts $chain_file "  [lindex $item 1] through [lindex $item 2]"}
    }
  }
}
close $chain_file
puts "report: scan chain lengths $lengths_before before, $lengths after"
if {![balanced $lengths]} {
  error "scan chains differ by more than $scan_balance %"
}
