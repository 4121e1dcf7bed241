# ====================================================================
# synth_hook.tcl    gatesyn settings for the flow's synthesis step
# ====================================================================

# --------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------

# Registers keep their names, polarity and count, so that the sign-off RTL
# check and the equivalence check pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

# The constraints source the sign-off port-budget procedures, which lie outside the folders
# that an SDC file may read. Reading that file here opens its folder for
# the flow's own read of SDC_FILE, as --sdc-dir does on the command line.
read_sdc -read_dir /opt/signoff /opt/signoff/sdc.tcl

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

proc after_synthesis {} {
  set reports $::env(REPORTS_DIR)
  foreach clock {clk_core hclk} {
    report_checks -group_path_count 5 -path_delay max -format end -to [get_clocks $clock] > $reports/synth_slack_$clock.txt
  }
  report_checks -group_path_count 3 -path_delay max > $reports/synth_paths.txt
}
