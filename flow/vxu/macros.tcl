# ==============================================================================
# macros.tcl : tile stack with mirrored pairs
# ==============================================================================

source [file join [file dirname [info script]] floorplan_sizes.tcl]

set block   [ord::get_db_block]
set master  [tile_master]
set bottoms [tile_row_bottoms [um [$master getHeight]]]
set dbu     [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Track offsets
# ------------------------------------------------------------------------------
# Returns {origin step} of the top's tracks of a layer across its direction
proc track_grid { layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  if { [$layer getDirection] == "HORIZONTAL" } {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list $origin $step]
}

# Returns the centre of the tile's signal pins on a layer across the layer's
# direction, modulo the pitch, if all of them agree
proc pin_offset { master layer_name pitch } {
  set offsets {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] != $layer_name } {
          continue
        }
        if { $layer_name == "M5" } {
          set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
        } else {
          set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
        lappend offsets [expr { $centre % $pitch }]
      }
    }
  }
  set offsets [lsort -unique -integer $offsets]
  if { [llength $offsets] != 1 } {
    utl::error FLW 923 "Tile pins on $layer_name lie at several track offsets: $offsets"
  }
  return [lindex $offsets 0]
}

# Distance from a pin coordinate to the nearest track, doubled, plus one if
# the pin lies above that track
proc track_miss { coordinate origin step } {
  set miss [expr { ($coordinate - $origin) % $step }]
  return [expr { $miss <= $step / 2 ? 2 * $miss + ($miss > 0) : 2 * ($step - $miss) }]
}

# ------------------------------------------------------------------------------
# Tile origins
# ------------------------------------------------------------------------------
# Mirrored and upright copies put the side pins (M4 and M6) at different
# offsets from the top's tracks, and at the planned spots 1,278 tile pins had
# no access point. Each copy is moved by under 0.2 um to the spot that puts
# its M4 pins on the top's tracks, and its M6 pins on them too or as near as
# possible. In MX the M4 and M6 offsets differ by 8 nm modulo 16 nm, so both
# cannot be met there. M6 pins 8 nm off their track got access, but the router
# left about 9,000 markers at the mirrored tiles' edges, so each mirrored row
# gets M6 tracks of its own on its pins (see below). With those tracks, the
# copies whose M6 pins lay 8 nm below the top's tracks routed clean, and the
# one whose pins lay 8 nm above left 2,000 markers, so pins below are preferred.
# The flow sources this file inside a procedure, so the grid is passed on.
proc best_bottom { master planned orient } {
  set height [$master getHeight]
  lassign [track_grid M4] m4_origin m4_step
  lassign [track_grid M6] m6_origin m6_step
  set m4_pin [pin_offset $master M4 $m4_step]
  set m6_pin [pin_offset $master M6 $m6_step]
  set best {}
  for { set shift -190 } { $shift <= 190 } { incr shift } {
    set bottom [expr { $planned + $shift }]
    if { $orient == "R0" } {
      set m4_miss [track_miss [expr { $bottom + $m4_pin }] $m4_origin $m4_step]
      set m6_miss [track_miss [expr { $bottom + $m6_pin }] $m6_origin $m6_step]
    } else {
      set m4_miss [track_miss [expr { $bottom + $height - $m4_pin }] $m4_origin $m4_step]
      set m6_miss [track_miss [expr { $bottom + $height - $m6_pin }] $m6_origin $m6_step]
    }
    set cost [expr { 1000000 * $m4_miss + 1000 * $m6_miss + abs($shift) }]
    if { $best == {} || $cost < [lindex $best 3] } {
      set best [list $bottom $m4_miss $m6_miss $cost]
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The lower tile of each pair is mirrored, so both control edges face the
# control channel between them.
lassign [track_grid M5] m5_origin m5_step
set m5_pin [pin_offset $master M5 $m5_step]
set left [expr { round($::column_width * $dbu) }]
set left [expr { $left - ($left + $m5_pin - $m5_origin) % $m5_step }]

foreach inst [$block getInsts] {
  if { [$inst getMaster] != $master } {
    continue
  }
  if { ![regexp {g_tile\\?\[([0-9]+)} [$inst getName] -> row] } {
    utl::error FLW 922 "Tile [$inst getName] has no row index"
  }
  set orient  [expr { $row % 2 == 0 ? "MX" : "R0" }]
  set planned [expr { round([lindex $bottoms $row] * $dbu) }]
  lassign [best_bottom $master $planned $orient] bottom m4_miss m6_miss
  utl::info FLW 924 [format "Tile %d %s at y %.3f um, %+d nm from plan, off the M4 and M6 tracks by %d and %d nm" \
    $row $orient [expr { double($bottom) / $dbu }] [expr { $bottom - $planned }] [expr { $m4_miss / 2 }] [expr { $m6_miss / 2 }]]
  place_macro -macro_name [$inst getName] \
    -location [list [expr { double($left) / $dbu }] [expr { double($bottom) / $dbu }]] \
    -orientation $orient -exact
}

# ------------------------------------------------------------------------------
# M6 tracks of the mirrored rows
# ------------------------------------------------------------------------------
# One extra M6 pattern over the height of each mirrored tile, through its M6
# pins. The router takes several patterns a layer, as on M2.
set m6_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
lassign [track_grid M6] m6_origin m6_step
set m6_pin [pin_offset $master M6 $m6_step]
set height [$master getHeight]
foreach inst [$block getInsts] {
  if { [$inst getMaster] != $master || [$inst getOrient] != "MX" } {
    continue
  }
  set bottom [[$inst getBBox] yMin]
  set first  [expr { $bottom + ($height - $m6_pin) % $m6_step }]
  if { [track_miss $first $m6_origin $m6_step] == 0 } {
    continue
  }
  set count [expr { ($bottom + $height - $first) / $m6_step + 1 }]
  $m6_grid addGridPatternY $first $count $m6_step
  utl::info FLW 925 [format "M6 tracks for %s from y %.3f um, %d of them" \
    [$inst getName] [expr { double($first) / $dbu }] $count]
}
