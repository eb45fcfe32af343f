# ==============================================================================
# clock_leaves.tcl : root buffer and RVT leaf buffers of the clock tree
# ==============================================================================

# The top drives each tile's clock pin from a single clock gate (ICGx1). The
# tree builder sometimes hangs two or more branches straight on the clock
# port, whose wires then cross the tile: one such tile showed 12.6 fF at its
# clock pin against 3.6 fF with a root buffer, and the gate took 114 ps
# instead of 45 ps to reach it, with a slew of 206 ps. Where the port drives
# more than one cell after the tree is built, one buffer beside the pin
# takes them all, so that every branch gains the same delay.
proc buffer_clock_port { } {
  set block  [ord::get_db_block]
  set bterm  [$block findBTerm clk]
  set net    [$bterm getNet]
  set loads  {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] <= 1 } {
    puts "Clock port drives [llength $loads] cell: no root buffer added"
    return
  }
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set inst   [odb::dbInst_create $block $master clkbuf_port]
  set output [odb::dbNet_create $block clk_port_out]
  $output setSigType CLOCK
  if { [$net getNonDefaultRule] != "NULL" } {
    $output setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2 }]
  set y [expr { [$box yMin] + [$master getHeight] }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  global_connect
  puts "Clock port drove [llength $loads] cells: root buffer clkbuf_port added"
}

# The tree is built of LVT buffers to keep its insertion inside the level's
# budget. The leaf buffers, which drive the registers, draw most of the
# tree's internal power, and their RVT twins draw about 15% less for about
# 5 ps more delay on every leaf alike. With CLOCK_LEAVES_RVT set, each leaf
# buffer of the tree builder (clkbuf_leaf_*) takes the RVT cell of its size,
# before the port budgets are read from the register arrivals.
proc rvt_clock_leaves { } {
  if { ![info exists ::env(CLOCK_LEAVES_RVT)] || $::env(CLOCK_LEAVES_RVT) != 1 } {
    return
  }
  set swapped 0
  foreach inst [get_cells -quiet clkbuf_leaf_*] {
    set master [get_property $inst ref_name]
    if { [string match *_ASAP7_75t_L $master] } {
      set rvt [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]
      if { [llength [get_lib_cells -quiet */$rvt]] == 0 } {
        error "no RVT cell $rvt for clock leaf [get_full_name $inst]"
      }
      replace_cell $inst [lindex [get_lib_cells */$rvt] 0]
      incr swapped
    }
  }
  puts "Clock leaves moved to RVT: $swapped"
  if { $swapped == 0 } {
    error "CLOCK_LEAVES_RVT is set and no LVT clock leaf was found"
  }
}
