# ==============================================================================
# scan_swap.tcl : swap every flop for its scan twin
# ==============================================================================

source [file join [file dirname [info script]] scan_procs.tcl]

swap_scan_flops [[ord::get_db_block] findBTerm scan_en]
