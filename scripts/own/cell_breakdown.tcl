# ==============================================================================
# cell_breakdown.tcl : instances and connections of one layout database
# ==============================================================================

foreach name {CELLS_DB CELLS_OUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "error: $name is not set"
    exit 1
  }
}

read_db $::env(CELLS_DB)

set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "error: $::env(CELLS_DB) holds no block"
  exit 1
}
set out [open $::env(CELLS_OUT) w]
puts $out "UNITS [$block getDbUnitsPerMicron]"

# ------------------------------------------------------------------------------
# Masters
# ------------------------------------------------------------------------------
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $out "MASTER [$master getName] [$master getType] [$master getWidth] [$master getHeight]"
  }
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  puts $out "PORT [$bterm getName] [$bterm getIoType] [$net getName] $x $y"
}

# ------------------------------------------------------------------------------
# Instances and their signal pins
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  puts $out "INST $name [$master getName] $x $y"
  set block_pins [$master isBlock]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set line "PIN $name [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
    if { $block_pins } {
      set box [$iterm getBBox]
      append line " [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]"
    }
    puts $out $line
  }
}

puts $out "END [llength [$block getInsts]]"
close $out
