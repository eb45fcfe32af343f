# ==============================================================================
# macros.tcl : tile stack with mirrored pairs
# ==============================================================================

source [file join [file dirname [info script]] floorplan_sizes.tcl]

set master  [tile_master]
set bottoms [tile_row_bottoms [um [$master getHeight]]]

# The lower tile of each pair is mirrored, so both control edges face the
# control channel between them. The rows of 0.27 um and the channel sizes put
# the tiles' M6 pins off the top's M6 tracks, which no offset of the stack can
# mend for both orientations, so the tiles are placed exactly where planned.
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getMaster] != $master } {
    continue
  }
  if { ![regexp {g_tile\\?\[([0-9]+)} [$inst getName] -> row] } {
    utl::error FLW 922 "Tile [$inst getName] has no row index"
  }
  place_macro -macro_name [$inst getName] \
    -location [list $::column_width [lindex $bottoms $row]] \
    -orientation [expr { $row % 2 == 0 ? "MX" : "R0" }] -exact
}
