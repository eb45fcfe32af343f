# ==============================================================================
# edge_keepout.tcl : routing keepout beside the tile's edge pins
# ==============================================================================
# The top's router ends its access wires on the tile's pins, a little inside
# the tile's edge. The kit's end-of-line keepout on M4 and M5 (0.048 um ahead
# of and behind a line end, 0.024 um to each side) then reaches the next track
# on either side of the pin. When the tile's own wires of other nets run on
# those tracks near the edge, the top's line ends break the rule against them
# (record 010: 152 markers). The tracks beside each signal pin on M4 or M5
# are therefore kept free of the tile's wires from the edge to 0.3 um past
# the pin's inner end.
#
# The top's wires also ended on pins where the tile's own wire of the pin's
# net went on straight, which the abstract showed as an obstruction right
# ahead of the line end (record 011: 96 markers on M5, 16 on M4). The
# abstract's cut now reaches 0.3 um past each M4 and M5 pin (open_pins.py),
# and gives back only other nets' wires there. On M5 the pin's own track is
# also blocked, from 0.05 um past the pin's end on (just beyond the pin's own
# end-of-line keepout, 0.048 um ahead), so that the tile's wire leaves the
# pin by a via inside it. On M4 that block forced a via at each of the dense
# side pins, and the top's router then left 1,489 markers at the tile edges.
#
# The flow's final stage deletes the blockages, so the abstract sees that
# metal as empty.
#
# With the port buffers beside their pins (port_buffers.tcl), the tile's wire
# of the corner pin w_thru[0] dropped from M6 by a via just past the pin's
# end, and the top's line ends on that pin broke the same rule against the
# via (record 017: 16 markers, one in each tile). From global routing on
# (global_route.tcl), since blockages set at the floorplan change the
# placement, M5 is kept free under each M6 pin to 0.1 um past it, so that the
# tile's wire leaves the pin along its own track, which removed the markers.
# M6 is kept free beside the pins too; that alone left all 16 markers, and
# whether the layout needs it was not tried. The abstract is not cut further
# on M6: the top's router then ran wires into the cut and touched the tile's
# own wires of the pins' nets (285 faults in extraction).
#
# Sourced after the grid is built, so that the straps are kept clear and the
# grid's own channel repair does not see the blockages.

set keepout_beyond     0.3
set keepout_spacing    0.024
set keepout_ahead      0.05
if { ![info exists keepout_layers] } {
  set keepout_layers    {M4 M5}
  set keepout_own_track {M5}
}
if { ![info exists keepout_via_below] } {
  set keepout_via_below {}
}
array unset below_pieces

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set beyond     [expr { round($keepout_beyond * $dbu) }]
set via_clear  [expr { round(0.1 * $dbu) }]
set space      [expr { round($keepout_spacing * $dbu) }]
set ahead      [expr { round($keepout_ahead * $dbu) }]
set inset      [expr { round(0.006 * $dbu) }]

# Pin and strap boxes by layer and edge, widened by the spacing across the
# edge. Edges: W, E, S, N.
proc keepout_edge_of { box die } {
  if { [$box xMin] <= [$die xMin] } { return W }
  if { [$box xMax] >= [$die xMax] } { return E }
  if { [$box yMin] <= [$die yMin] } { return S }
  if { [$box yMax] >= [$die yMax] } { return N }
  return ""
}

array unset keepout_pins
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { $layer ni $keepout_layers } {
        continue
      }
      set edge [keepout_edge_of $box $die]
      if { $edge != "" } {
        lappend keepout_pins($layer,$edge) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Supply shapes on the keepout layers, kept clear as well
set supply_boxes {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer in $keepout_layers } {
        lappend supply_boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Each pin's neighbouring tracks, one pitch to either side, are blocked from
# the edge to past the pin by a wire-wide blockage. Blocking the whole
# band failed: the router keeps 0.072 um from an obstruction wider than a
# wire (the kit's spacing table), so the pins themselves broke the rule
# against the band (760 spacing markers). A neighbouring track that holds
# another pin, or lies within spacing of one or of a supply strap, is left.
proc keepout_overlaps { box boxes space } {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if { $x0 < $a1 + $space && $x1 > $a0 - $space && $y0 < $b1 + $space && $y1 > $b0 - $space } {
      return 1
    }
  }
  return 0
}

set keepout_count 0
foreach key [lsort [array names keepout_pins]] {
  lassign [split $key ,] layer edge
  set tech_layer [$tech findLayer $layer]
  set pitch [$tech_layer getPitch]
  set others $keepout_pins($key)
  foreach supply $supply_boxes {
    if { [lindex $supply 0] == $layer } {
      lappend others [lrange $supply 1 end]
    }
  }
  array unset pieces
  foreach box $keepout_pins($key) {
    lassign $box x0 y0 x1 y1
    # The pin's inner end and the far end of its keepout, across the edge
    switch $edge {
      W { set inner $x1; set far [expr { $x1 + $beyond }] }
      E { set inner $x0; set far [expr { $x0 - $beyond }] }
      S { set inner $y1; set far [expr { $y1 + $beyond }] }
      N { set inner $y0; set far [expr { $y0 - $beyond }] }
    }
    set candidates {}
    foreach side {-1 1} {
      switch $edge {
        W { lappend candidates [list [$die xMin] [expr { $y0 + $side * $pitch }] $far [expr { $y1 + $side * $pitch }]] }
        E { lappend candidates [list $far [expr { $y0 + $side * $pitch }] [$die xMax] [expr { $y1 + $side * $pitch }]] }
        S { lappend candidates [list [expr { $x0 + $side * $pitch }] [$die yMin] [expr { $x1 + $side * $pitch }] $far] }
        N { lappend candidates [list [expr { $x0 + $side * $pitch }] $far [expr { $x1 + $side * $pitch }] [$die yMax]] }
      }
    }
    # The own track's blockage starts beyond the pin's own end-of-line
    # keepout: nearer, the router counted it against the pin (222 markers at
    # 0.04 um). It is narrower than the pin, off the corners of the pin's end.
    if { $layer in $keepout_own_track } {
      switch $edge {
        W { lappend candidates [list [expr { $inner + $ahead }] [expr { $y0 + $inset }] $far [expr { $y1 - $inset }]] }
        E { lappend candidates [list $far [expr { $y0 + $inset }] [expr { $inner - $ahead }] [expr { $y1 - $inset }]] }
        S { lappend candidates [list [expr { $x0 + $inset }] [expr { $inner + $ahead }] [expr { $x1 - $inset }] $far] }
        N { lappend candidates [list [expr { $x0 + $inset }] $far [expr { $x1 - $inset }] [expr { $inner - $ahead }]] }
      }
    }
    foreach piece $candidates {
      if { ![keepout_overlaps $piece $others $space] } {
        set pieces($piece) 1
      }
    }
    # Below a pin on a layer of keepout_via_below, the layer underneath is
    # blocked from the edge to past the pin's own end-of-line keepout, so
    # that the tile's wire leaves the pin along its own track and drops no
    # via just past the pin's end, where the top's line end on the pin
    # would see it.
    if { $layer in $keepout_via_below } {
      switch $edge {
        W { set below [list [$die xMin] $y0 [expr { $inner + $via_clear }] $y1] }
        E { set below [list [expr { $inner - $via_clear }] $y0 [$die xMax] $y1] }
        S { set below [list $x0 [$die yMin] $x1 [expr { $inner + $via_clear }]] }
        N { set below [list $x0 [expr { $inner - $via_clear }] $x1 [$die yMax]] }
      }
      lappend below_pieces($layer) $below
    }
  }
  foreach piece [array names pieces] {
    odb::dbObstruction_create $block $tech_layer {*}$piece
    incr keepout_count
  }
  utl::info FLW 930 "Edge keepout on $layer at the $edge edge: [llength $keepout_pins($key)] pins, [array size pieces] blocked tracks"
}
foreach layer [array names below_pieces] {
  set under [[$tech findLayer $layer] getLowerLayer]
  set under [$under getLowerLayer]
  foreach piece $below_pieces($layer) {
    odb::dbObstruction_create $block $under {*}$piece
  }
  utl::info FLW 932 "Edge keepout under $layer pins on [$under getName]: [llength $below_pieces($layer)] pins"
}
utl::info FLW 931 "Edge keepout: $keepout_count blocked tracks to [format %.2f $keepout_beyond] um past the pins"
