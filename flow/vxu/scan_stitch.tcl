# ==============================================================================
# scan_stitch.tcl : top chains by clock domain and location
# ==============================================================================

source [file join [file dirname [info script]] .. vxu_tile scan_procs.tcl]

set block [ord::get_db_block]
set band  [expr { 4 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------
set core_flops {}
set axi_flops  {}
foreach flop [scan_flops] {
  set root [clock_root $flop]
  switch -- $root {
    clk     { lappend core_flops $flop }
    axi_clk { lappend axi_flops $flop }
    default { utl::error FLW 924 "[$flop getName] is clocked from $root" }
  }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# Chains 0 to 31 pass straight through the tiles. The top's core flops form
# chains 32 to 39 in eight slices from the west, each running up and back
# down, so both ends of a chain lie at the south near its ports. Chain 40
# holds the axi_clk flops.
set chain 32
foreach flops [split_even [by_x $core_flops] 8] {
  stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" [u_turn_order $flops $band]
  incr chain
}
stitch_chain {scan_in[40]} {scan_out[40]} [u_turn_order $axi_flops $band]

# Port buffers added by the stitch join the supply nets
global_connect
