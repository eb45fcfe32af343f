# ==============================================================================
# floorplan_sizes.tcl : top regions and tile rows
# ==============================================================================

# Values in um
set ::column_width  10.8
set ::strip_height  27.0
set ::control_gap   8.1
set ::pair_gap      5.4

# ------------------------------------------------------------------------------
# Tile rows
# ------------------------------------------------------------------------------
# Returns the bottom edge of each tile row, tile 0 first. Tiles pair up around
# the control channels, with the pair channels between pairs.
proc tile_row_bottoms { tile_height } {
  set bottoms {}
  set y $::strip_height
  for { set tile 0 } { $tile < 8 } { incr tile } {
    lappend bottoms $y
    set y [expr { $y + $tile_height + ($tile % 2 == 0 ? $::control_gap : $::pair_gap) }]
  }
  return $bottoms
}

proc tile_master { } {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster vxu_tile]
    if { $master != "NULL" } {
      return $master
    }
  }
  utl::error FLW 921 "No vxu_tile abstract is loaded"
}

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# ------------------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------------------
# Each set holds one VDD and one VSS strap. The M6 sets of the top lie only in
# the south strip and the channels, so the stream pins beside the tiles stay
# clear of them.
set ::top_straps(M5) {width 0.120 spacing 0.072 pitch 5.400 offset 2.000}

# Extra M5 sets of the west and east columns, from the core's west edge
set ::column_m5_offsets {0.650 172.520}
set ::top_straps(M6) {width 0.288 spacing 0.096 pitch 5.400 offset 1.600}
set ::top_straps(M7) {width 0.544 spacing 0.160 pitch 10.800 offset 3.000}
set ::top_straps(M8) {width 2.000 spacing 1.800 pitch 7.600 offset 1.000}
set ::top_straps(M9) {width 2.000 spacing 1.800 pitch 7.600 offset 1.000}
