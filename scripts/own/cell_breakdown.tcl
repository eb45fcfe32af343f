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
  puts $out "PORT [$bterm getName] [$bterm getIoType] [$net getName]"
}

# ------------------------------------------------------------------------------
# Instances and their signal pins
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
  set name [$inst getName]
  puts $out "INST $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    puts $out "PIN $name [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
  }
}

puts $out "END [llength [$block getInsts]]"
close $out
