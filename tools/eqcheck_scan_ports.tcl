# ====================================================================
# eqcheck_scan_ports.tcl    scan outputs left off the reference
# ====================================================================

delete tdec/o:scan_out
