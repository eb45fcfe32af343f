# ==============================================================================
# abstract.tcl : block top LEF abstract with bump supply pins
# ==============================================================================

read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lef   $::env(VIEWS_LEF)

write_abstract_lef $lef

# ------------------------------------------------------------------------------
# Bump landings
# ------------------------------------------------------------------------------
# Each bump lands on a 16 um pad over one or two M9 straps of its net, fed at
# the pad's centre line and 6 um to either side. The feed points are read
# from the sign-off configuration and grouped by strap into pads.
set pad 16.0

set config [open $::env(VIEWS_POWER_CONFIG)]
set text [read $config]
close $config

proc strap_at { net x y } {
  global dbu
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M9" } {
        continue
      }
      if { [$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax]
           && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax] } {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  error "no M9 strap of [$net getName] at ($x, $y)"
}

set supply_pins {}
foreach name {VDD VSS} {
  set start [string first "sources.$name" $text]
  if { $start < 0 } {
    error "no sources of $name in $::env(VIEWS_POWER_CONFIG)"
  }
  set list [string range $text $start [string first "\n\]" $text $start]]
  set net [$block findNet $name]
  set by_strap {}
  foreach {- x y} [regexp -all -inline {\["M9",\s*([-\d.]+),\s*([-\d.]+)\]} $list] {
    dict lappend by_strap [strap_at $net $x $y] $y
  }

  # Feed points of one pad lie within its width along the strap
  set rects {}
  dict for {strap heights} $by_strap {
    lassign $strap x0 y0 x1 y1
    set heights [lsort -real $heights]
    set first [lindex $heights 0]
    set last $first
    foreach y [concat [lrange $heights 1 end] Inf] {
      if { $y != Inf && $y - $last <= $pad / 2 } {
        set last $y
        continue
      }
      set centre [expr { ($first + $last) / 2.0 }]
      set bottom [expr { max($y0, round(($centre - $pad / 2) * $dbu)) }]
      set top    [expr { min($y1, round(($centre + $pad / 2) * $dbu)) }]
      lappend rects [format "%.3f %.3f %.3f %.3f" \
        [expr { double($x0) / $dbu }] [expr { double($bottom) / $dbu }] \
        [expr { double($x1) / $dbu }] [expr { double($top) / $dbu }]]
      set first $y
      set last $y
    }
  }
  dict set supply_pins $name [lsort -unique $rects]
  puts "$name: [llength [lsort -unique $rects]] M9 pin shapes under the bump pads"
}

# ------------------------------------------------------------------------------
# Supply pins and obstruction layers
# ------------------------------------------------------------------------------
# The abstract gives each supply the whole of its M9 straps, which would let
# the chip feed the block anywhere along them. The pins are cut down to the
# pads, and the straps stay in the obstructions. Obstructions are kept on the
# metal layers only: the threshold implants add nothing for the chip's router.
# The straps stay obstructions between the pads, and the pads are left to
# the pins.
proc strap_pieces { x0 y0 x1 y1 pins } {
  set cuts {}
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if { $px0 >= $x0 && $px1 <= $x1 && $py0 < $y1 && $py1 > $y0 } {
      lappend cuts [list $py0 $py1]
    }
  }
  set pieces {}
  set bottom $y0
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut low high
    if { $low > $bottom } {
      lappend pieces [list $x0 $bottom $x1 $low]
    }
    set bottom [expr { max($bottom, $high) }]
  }
  if { $bottom < $y1 } {
    lappend pieces [list $x0 $bottom $x1 $y1]
  }
  return $pieces
}

set handle [open $lef]
set lines [split [read $handle] \n]
close $handle

set written {}
set skip_pin ""
set in_obs 0
set metal 1
set layer ""
foreach line $lines {
  if { [regexp {^  PIN (VDD|VSS)$} $line -> name] } {
    set skip_pin $name
    lappend written $line "    DIRECTION INOUT ;" \
      "    USE [expr { $name == "VDD" ? "POWER" : "GROUND" }] ;" "    PORT" "      LAYER M9 ;"
    foreach rect [dict get $supply_pins $name] {
      lappend written "        RECT  $rect ;"
    }
    lappend written "    END"
    continue
  }
  if { $skip_pin != "" } {
    if { $line == "  END $skip_pin" } {
      lappend written $line
      set skip_pin ""
    }
    continue
  }
  if { $line == "  OBS" } {
    set in_obs 1
  } elseif { $in_obs && $line == "  END" } {
    set in_obs 0
  } elseif { $in_obs && [regexp {^\s*LAYER (\S+)} $line -> layer] } {
    set metal [regexp {^M[1-9]$} $layer]
  }
  if { $in_obs && !$metal } {
    continue
  }
  if { $in_obs && $layer == "M9" && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)} $line -> indent x0 y0 x1 y1] } {
    foreach piece [strap_pieces $x0 $y0 $x1 $y1 [concat {*}[dict values $supply_pins]]] {
      lappend written "$indent[join $piece] ;"
    }
    continue
  }
  lappend written $line
}

set handle [open $lef w]
puts -nonewline $handle [join $written \n]
close $handle

# ------------------------------------------------------------------------------
# Wires at the edges
# ------------------------------------------------------------------------------
# As for the tile, the signal pins are cut out of the obstructions afterwards,
# and every signal wire on M4 to M6 within 1 um of an edge is listed with its
# net, so that the cut can give back the wires of other nets.
set die   [$block getDieArea]
set reach [expr { round(1.0 * $dbu) }]
set edges [open $::env(VIEWS_EDGE_WIRES) w]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set names {}
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  set name [expr { [llength $names] ? [join $names ,] : [$net getName] }]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape xMin] > [$die xMin] + $reach && [$shape xMax] < [$die xMax] - $reach
         && [$shape yMin] > [$die yMin] + $reach && [$shape yMax] < [$die yMax] - $reach } {
      continue
    }
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if { $layer in {M4 M5 M6} } {
        puts $edges [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s" $layer \
          [expr { double([$shape xMin]) / $dbu }] [expr { double([$shape yMin]) / $dbu }] \
          [expr { double([$shape xMax]) / $dbu }] [expr { double([$shape yMax]) / $dbu }] \
          $name]
      }
    }
  }
}
close $edges
