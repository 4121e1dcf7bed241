# ==================================================================
# pdn.tcl    power grid of rails, straps and macro taps
# ==================================================================

source flow/settings.tcl
set_thread_count $threads

read_db $::env(FLOW_DIR)/floorplan.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net $power_net  -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net $power_net  -inst_pattern .* -pin_pattern [lindex $sram_supply_pins 0]
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern [lindex $sram_supply_pins 1]
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# The met5 straps are the block's supply pins, where the chip grid
# joins it.
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The macro rings are on met4, so the met5 straps that cross each
# macro drop onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_cell \
  -halo $sram_grid_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "$open_pins supply pins are unconnected"
}

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning -error_file $::env(FLOW_DIR)/pdn_$net.rpt
}

write_db  $::env(FLOW_DIR)/pdn.odb
write_def $::env(FLOW_DIR)/pdn.def
