# ==============================================================================
# functional_paths.tcl : worst paths clear of the scan ports
# ==============================================================================

# Settings come from the environment: PATHS_LEVEL (tile, top or flat),
# PATHS_CHECK (setup or hold), PATHS_OUT, FLAT_LIBS and FLAT_SDC, with
# PATHS_DB and PATHS_SPEF for a level alone and the FLAT_* settings of
# flat_load.tcl for the flat design. The top alone takes the tiles' timing
# views from FLAT_LIBS.
foreach name {PATHS_LEVEL PATHS_CHECK PATHS_OUT FLAT_LIBS FLAT_SDC} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "error: $name is not set"
    exit 1
  }
}
set level $::env(PATHS_LEVEL)
set check $::env(PATHS_CHECK)
set side  [dict get {setup max hold min} $check]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
if { $level == "flat" } {
  source [file join [file dirname [info script]] flat_load.tcl]
} else {
  # Each level alone is read from sign-off's database, so that the tiles
  # are block masters at the top, as in sign-off's own timing.
  foreach name {PATHS_DB PATHS_SPEF} {
    if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
      puts "error: $name is not set or names no file"
      exit 1
    }
  }
  catch { suppress_message STA 1212 }
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_db $::env(PATHS_DB)

  # Sign-off's SPEF divider differs where names hold a slash
  proc read_level_parasitics { spef } {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  }

  # The port budgets are taken at the mean arrival of the built tree
  read_level_parasitics $::env(PATHS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }

  # Read again after the SDC, because the arrival query of the port budgets
  # leaves reduced net models behind that later loads do not reach.
  read_level_parasitics $::env(PATHS_SPEF)
}

sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ------------------------------------------------------------------------------
# Scan ends
# ------------------------------------------------------------------------------
set scan_starts [get_ports -quiet {scan_in* scan_en}]

# Scan inputs of the flops and the test enables of the clock gates
array set scan_end {}
foreach cell [all_registers -cells] {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] in {SI SE} } {
      set scan_end($pin) 1
    }
  }
}
foreach pin [get_pins -quiet -hierarchical */SE] {
  if { [get_property $pin direction] == "input" } {
    set scan_end($pin) 1
  }
}
set scan_ends [array names scan_end]
set scan_flop_pins [llength $scan_ends]

# At the top alone a tile's scan pins stand for the scan flops inside it
set model_pins 0
foreach instance [get_cells -quiet -filter "ref_name == vxu_tile" *] {
  if { [get_property $instance is_hierarchical] } {
    continue
  }
  foreach pin [get_pins -of_objects $instance] {
    if { [get_property $pin direction] == "input" && [string match {scan_[ie]*} [get_property $pin lib_pin_name]] } {
      lappend scan_ends $pin
      incr model_pins
    }
  }
}

set scan_outputs [get_ports -quiet {scan_out*}]

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
proc worst_path { group } {
  set ends [find_timing_paths -path_delay $::side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    return "PATH $::check $group none"
  }
  set end [lindex $ends 0]
  set start [[[$end path] start_path] pin]
  return [format "PATH %s %s %.2f %s %s" $::check $group [expr { [$end slack] * 1e12 }] \
            [get_full_name $start] [get_full_name [$end pin]]]
}

set out [open $::env(PATHS_OUT) w]
puts $out [format "SCAN %d %d %d %d %d" [llength $scan_starts] $scan_flop_pins $model_pins \
             [llength $scan_outputs] [llength [all_registers -cells]]]

puts $out [worst_path all]

# Later groups drop paths as false, which only this report sees
if { [llength $scan_starts] > 0 } {
  set_false_path -from $scan_starts
}
puts $out [worst_path no_scan_start]

if { [llength $scan_ends] > 0 } {
  set_false_path -to $scan_ends
}
if { [llength $scan_outputs] > 0 } {
  set_false_path -to $scan_outputs
}
puts $out [worst_path functional]

puts $out "END"
close $out
