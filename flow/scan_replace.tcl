# ==================================================================
# scan_replace.tcl    flip-flops to their scan twins
# ==================================================================

source flow/settings.tcl
set_thread_count $threads

read_db $::env(FLOW_DIR)/pdn.odb
set db    [ord::get_db]
set block [ord::get_db_block]

set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $enable_net
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# odb swaps only masters with equal pins, so each flop is rebuilt
# under its own name with the twin's master and the same wiring.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $scan_flop_pattern [$master getName] -> base]} {
    continue
  }
  set twin [$db findMaster ${scan_twin_prefix}$base]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }

  set name   [$inst getName]
  set group  [$inst getGroup]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set wiring {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend wiring [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $wiring {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable_net
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
  }
  dict incr swapped "[$master getName] -> [$twin getName]"
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set total 0
dict for {pair count} $swapped {
  puts [format "scan: %-50s %6d" $pair $count]
  incr total $count
}
puts "scan: $total flip-flops swapped"
if {$total == 0} {
  error "no flip-flop found to swap"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $scan_flop_pattern [$master getName]]} {
    error "[$inst getName] is still a plain flip-flop"
  }
  if {[$master findMTerm SCE] ne "NULL" && [[$inst findITerm SCE] getNet] eq "NULL"} {
    error "[$inst getName] has no scan enable"
  }
}

write_db  $::env(FLOW_DIR)/scan.odb
write_def $::env(FLOW_DIR)/scan.def
