# ==============================================================================
# scan_stitch.tcl : four tile chains stitched by location
# ==============================================================================

source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]
set band  [expr { 4 * [$site getHeight] }]

# Chain j takes the j-th quarter of the flops from the west, as its ports do
set chain 0
foreach flops [split_even [by_x [scan_flops]] 4] {
  stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" [u_turn_order $flops $band]
  incr chain
}

# Port buffers added by the stitch join the supply nets
global_connect
