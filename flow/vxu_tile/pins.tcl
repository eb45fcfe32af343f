# ==============================================================================
# pins.tcl : tile pin placement by edge, layer and order
# ==============================================================================

source [file join [file dirname [info script]] straps.tcl]
source [file join [file dirname [info script]] pin_procs.tcl]

set block      [ord::get_db_block]
set die        [$block getDieArea]
set dbu        [$block getDbUnitsPerMicron]
set die_width  [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]

# ------------------------------------------------------------------------------
# Stream edges
# ------------------------------------------------------------------------------
# Lane 0 lies in the half away from the control edge, so the order runs from
# the north corner southwards: lane 0 bits ascending, then lane 1. Results
# sit beside the low half and each write enable follows the half it selects.
proc stream_edge_order { word_in thru result result_we } {
  set order {}
  for { set lane 0 } { $lane < 2 } { incr lane } {
    for { set bit 0 } { $bit < 64 } { incr bit } {
      set word_bit [expr { 64 * $lane + $bit }]
      lappend order "${word_in}\[$word_bit\]" "${thru}\[$word_bit\]"
      if { $bit < 32 } {
        lappend order "${result}\[[expr { 32 * $lane + $bit }]\]"
      }
      if { $bit == 31 || $bit == 63 } {
        lappend order "${result_we}\[[expr { 2 * $lane + $bit / 32 }]\]"
      }
    }
  }
  return $order
}

# The southmost micron of the edges is slack for pins pushed past a strap
set first_pin [expr { $die_height - 0.3 }]
set last_pin  1.3
place_edge_column [stream_edge_order e_in w_thru w_res w_res_we] 0.0 $first_pin $last_pin
place_edge_column [stream_edge_order w_in e_thru e_res e_res_we] $die_width $first_pin $last_pin

# ------------------------------------------------------------------------------
# Control edge
# ------------------------------------------------------------------------------
# South edge on M5, clk at the centre, the coefficient bus to its west and the
# instruction, reset, scan enable and busy to its east. Each chain's scan
# ports sit at the middle of the quarter of the tile that the chain covers.
set pin_pitch 0.576
set centre    [expr { $die_width / 2 }]
set quarter   [expr { $die_width / 4 }]
set m5_tracks [track_positions M5 x 0.5 [expr { $die_width - 0.5 }] 0.05]

# The tracks list holds only tracks clear of the M5 straps.
proc place_control_pin { pin coord tracks } {
  place_pin -pin_name $pin -layer M5 -location [list [nearest_track $tracks $coord] 0.0] \
    -force_to_die_boundary
}

set scan_sites {}
for { set chain 0 } { $chain < 4 } { incr chain } {
  set middle [expr { ($chain + 0.5) * $quarter }]
  place_control_pin "scan_in\[$chain\]" [expr { $middle - 0.5 }] $m5_tracks
  place_control_pin "scan_out\[$chain\]" [expr { $middle + 0.5 }] $m5_tracks
  lappend scan_sites $middle
}

proc control_site_taken { coord scan_sites } {
  if { [strap_blocked M5 $coord 0.05] } {
    return 1
  }
  foreach site $scan_sites {
    if { abs($coord - $site) < 1.2 } {
      return 1
    }
  }
  return 0
}

proc place_control_row { pins start step tracks scan_sites } {
  set coord $start
  foreach pin $pins {
    set coord [expr { $coord + $step }]
    while { [control_site_taken $coord $scan_sites] } {
      set coord [expr { $coord + ($step > 0 ? 0.048 : -0.048) }]
    }
    place_control_pin $pin $coord $tracks
  }
}

place_control_pin clk $centre $m5_tracks

set west_pins {coef_load}
for { set bit 0 } { $bit < 4 } { incr bit } {
  lappend west_pins "coef_index\[$bit\]"
}
for { set bit 0 } { $bit < 64 } { incr bit } {
  lappend west_pins "coef_data\[$bit\]"
}
place_control_row $west_pins $centre -$pin_pitch $m5_tracks $scan_sites

set east_pins {instr_valid}
set instr_pins {}
foreach port [get_ports {instr[*]}] {
  lappend instr_pins [get_name $port]
}
lappend east_pins {*}[lsort -dictionary $instr_pins]
lappend east_pins rst_n scan_en busy
place_control_row $east_pins $centre $pin_pitch $m5_tracks $scan_sites
