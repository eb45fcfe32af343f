# ==============================================================================
# scan_timing.tcl : shift paths in the functional repair
# ==============================================================================

# The functional constraints hold scan_en low, so the flow would never see
# the chains. Freeing scan_en lets repair pad the flop-to-flop shift paths and
# the paths from scan_en for hold. Their setup is timed in the shift mode at
# the tester's period, against scan_en's budget there.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
