# ==============================================================================
# port_buffers.tcl : port buffers beside their pins
# ==============================================================================

# Global placement pulls each port buffer towards its logic, up to 144 um from
# its pin. The top then saw input pins of 9 to 22 fF and slow output edges,
# and put a repeater on most stream pins (record 016). Each buffer is moved to
# its pin here, and detailed placement legalizes it with the rest.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set moved  0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^(input|output)[0-9]+$} [$inst getName]] } {
      set buffer $inst
    }
  }
  if { $buffer == "" } {
    continue
  }

  set pin    [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2 }]
  set x [expr { max([$core xMin], min($x, [$core xMax] - [$master getWidth])) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - [$master getHeight])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "Port buffers moved to their pins: $moved"
