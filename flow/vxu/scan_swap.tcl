# ==============================================================================
# scan_swap.tcl : swap every top flop for its scan twin
# ==============================================================================

source [file join [file dirname [info script]] .. vxu_tile scan_procs.tcl]

swap_scan_flops [[ord::get_db_block] findBTerm scan_en]
