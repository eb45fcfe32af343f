# ==============================================================================
# scan_timing.tcl : shift paths in the functional repair
# ==============================================================================

# The functional constraints hold scan_en low, so the flow would never see
# the chains. Freeing scan_en lets repair pad the flop-to-flop shift paths for
# hold. Its setup is left to the shift mode's 10 ns period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
