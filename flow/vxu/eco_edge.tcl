# ==============================================================================
# eco_edge.tcl : no top vias over the tiles' side pins
# ==============================================================================

source [file join [file dirname [info script]] floorplan_sizes.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

# The top's router reached one off-track M4 side pin from M5, with a V4 at
# the pin's end 24 nm from the tile's own V4 there, which the abstract does
# not show (DRC V4.S.1-2-3, record 013). M5 is blocked over a band inside
# each tile's side edges, and every net with M5 or a V4 in a band is routed
# again, so that the side pins are reached on M4 alone.
set block [ord::get_db_block]
set m5    [[ord::get_db_tech] findLayer M5]
set band  [expr { round(0.3 * [$block getDbUnitsPerMicron]) }]

set bands {}
foreach tile [tile_instances] {
  set box [$tile getBBox]
  foreach {low high} [list [$box xMin] [expr { [$box xMin] + $band }] [expr { [$box xMax] - $band }] [$box xMax]] {
    odb::dbObstruction_create $block $m5 $low [$box yMin] $high [$box yMax]
    lappend bands [list $low [$box yMin] $high [$box yMax]]
  }
}

proc in_band { bands shape } {
  foreach band $bands {
    lassign $band x1 y1 x2 y2
    if { [$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2 } {
      return 1
    }
  }
  return 0
}

set rerouted {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set on_m5 [expr { [[[$shape getTechVia] getTopLayer] getName] == "M5" }]
    } else {
      set on_m5 [expr { [[$shape getTechLayer] getName] == "M5" }]
    }
    if { $on_m5 && [in_band $bands $shape] } {
      lappend rerouted [$net getName]
      odb::dbWire_destroy $wire
      break
    }
  }
}
utl::info FLW 950 "Side pin bands: [llength $rerouted] nets routed again: [lrange $rerouted 0 9]"
