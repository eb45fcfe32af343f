# ==============================================================================
# gate_sites.tcl : the tiles' clock gates fixed at their leaves before placement
# ==============================================================================
#
# Each tile's clock gate belongs beside the clock leaf of its control channel,
# at the x of the tile's clock pin, where the clock tree script hangs it from
# the leaf. The gate's enable comes from the dispatch strip and from the
# tile's busy pin, on the same edge a few tens of um from the clock pin.
# Placed as a free cell, the gate went to the middle of the die, its enable's
# last OR gate with it, and the busy path then ran from the tile's pin to
# that OR gate and back, about 360 um at tile 7. A gate that was moved
# later into a crowded channel was also legalized up to 16 um from its leaf,
# which clocked tiles 4 and 5 up to 20 ps after the others. Here each gate
# is fixed at its site before placement, so that its enable logic is placed
# beside it and no later legalization moves it: the gate of the tile below
# the channel in the row under the leaf's, the gate of the tile above in the
# row over it.

source [file join [file dirname [info script]] floorplan_sizes.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tiles [tile_instances]
set gates [tile_clock_gates $tiles]

# Rows by their origin y
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set rows $row_y $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# True where a placed cell covers part of x0..x1 in the row at y
proc site_taken { block x0 x1 y } {
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $x1 && [$box xMax] > $x0 } {
      return 1
    }
  }
  return 0
}

for { set k 0 } { $k < 4 } { incr k } {
  set below [lindex $tiles [expr { 2 * $k }]]
  set above [lindex $tiles [expr { 2 * $k + 1 }]]
  set centre_y [expr { ([[$below getBBox] yMax] + [[$above getBBox] yMin]) / 2 }]
  set leaf_x   [tile_clock_pin_x $below]
  # The leaf buffer is centred on the channel, so its row starts half a row
  # below the centre.
  set leaf_row [expr { round(double($centre_y - $row_height / 2) / $row_height) * $row_height }]
  foreach tile [list [expr { 2 * $k }] [expr { 2 * $k + 1 }]] offset [list -1 1] {
    set gate [lindex $gates $tile]
    set y    [expr { $leaf_row + $offset * $row_height }]
    if { ![dict exists $rows $y] } {
      utl::error FLW 960 "No row at y [um $y] um for the clock gate of tile $tile"
    }
    set width [[$gate getMaster] getWidth]
    set x [expr { (($leaf_x - $width / 2) / $site_width) * $site_width }]
    # Step west by a site at a time past any tap or end cap
    set steps 0
    while { [site_taken $block $x [expr { $x + $width }] $y] } {
      set x [expr { $x - $site_width }]
      if { [incr steps] > 40 } {
        utl::error FLW 961 "No free site near the leaf for the clock gate of tile $tile"
      }
    }
    $gate setOrient [[dict get $rows $y] getOrient]
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    utl::info FLW 962 [format "Clock gate of tile %d fixed at (%.3f, %.3f) um, %.3f um from the tile's clock pin in x" \
      $tile [um $x] [um $y] [um [expr { $x + $width / 2 - [tile_clock_pin_x [lindex $tiles $tile]] }]]]
  }
}
