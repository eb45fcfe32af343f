# ==============================================================================
# scan_procs.tcl : scan flop swap and chain stitching
# ==============================================================================

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------
# The kit's scan flops have QN only, so DFFHQN maps one to one onto SDFH of the
# same drive and threshold. Any other register kind stops the run, because it
# would stay off the chains. The masters differ in pin count, which swapMaster
# refuses, so each flop is rebuilt under its own name.
proc swap_scan_flops { scan_enable_port } {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$scan_enable_port getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> drive vt] } {
      set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
      if { $scan_master == "NULL" } {
        utl::error FLW 911 "No scan twin for $name"
      }
      set inst_name [$inst getName]
      set nets {}
      foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set flop [odb::dbInst_create $block $scan_master $inst_name]
      foreach {pin net} $nets {
        if { $net != "NULL" } {
          [$flop findITerm $pin] connect $net
        }
      }
      [$flop findITerm SE] connect $scan_enable
      incr swapped
    } elseif { [$master isSequential] && ![$master isBlock] && ![string match SDFH* $name] \
                 && ![string match ICG* $name] } {
      utl::error FLW 912 "[$inst getName] ($name) has no scan twin"
    }
  }
  utl::info FLW 913 "Swapped $swapped flops to scan flops."
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------
proc scan_flops { } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
               [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Net that a flop's QN drives, made if the output is open
proc flop_output_net { flop } {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $output connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Ordering
# ------------------------------------------------------------------------------
# Orders flops in bands of the given height, running along each band in
# alternate directions, from the low band up or from the high band down.
proc serpentine { flops band upward } {
  set keyed {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    set row [expr { $y / $band }]
    if { !$upward } {
      set row [expr { -$row }]
    }
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Splits a list into count runs whose lengths differ by one at most
proc split_even { items count } {
  set runs {}
  set total [llength $items]
  set start 0
  for { set i 0 } { $i < $count } { incr i } {
    set end [expr { ($total * ($i + 1)) / $count }]
    lappend runs [lrange $items $start [expr { $end - 1 }]]
    set start $end
  }
  return $runs
}

proc by_x { flops } {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [inst_centre $flop] 0] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# A chain whose ports lie on the south edge goes up its west half and comes
# back down its east half.
proc u_turn_order { flops band } {
  set sorted [by_x $flops]
  set half [expr { [llength $sorted] / 2 }]
  set west [serpentine [lrange $sorted 0 [expr { $half - 1 }]] $band 1]
  set east [serpentine [lrange $sorted $half end] $band 0]
  return [concat $west $east]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# Removes cells that drive only the given net and nothing else, such as the
# tie cell and buffers that held a scan output low before stitching.
proc remove_dead_drivers { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

# Joins the chain's last flop to the output port. Where buffers stand in front
# of the port, the first of them takes the chain and the port keeps its buffer.
proc connect_chain_end { port_name net } {
  set block [ord::get_db_block]
  set port  [$block findBTerm $port_name]
  set old   [$port getNet]
  set input "NULL"
  set probe $old
  while { $probe != "NULL" } {
    set driver "NULL"
    foreach iterm [$probe getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      break
    }
    set input [$inst findITerm A]
    set probe [$input getNet]
  }
  if { $input != "NULL" } {
    set dead [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set dead $old
    $port disconnect
    $port connect [port_buffer $port $net]
  }
  remove_dead_drivers $dead
}

# A port that was tied off before stitching got no buffer from the port
# buffering, and every switching port needs one. Returns the net between the
# new buffer and the port. The buffer starts at the port and is legalized
# with the other cells.
proc port_buffer { port net } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set stem   [regsub -all {[^A-Za-z0-9]+} [$port getName] _]
  set buffer [odb::dbInst_create $block $master "${stem}buffer"]
  set output [odb::dbNet_create $block "${stem}buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

proc stitch_chain { in_port out_port flops } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if { [$scan_input getNet] != "NULL" } {
      $scan_input disconnect
    }
    $scan_input connect $net
    set net [flop_output_net $flop]
  }
  connect_chain_end $out_port $net
  utl::info FLW 914 "Chain $in_port to $out_port: [llength $flops] flops."
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
# Port that clocks a flop, traced back through buffers, inverters and clock
# gates
proc clock_root { flop } {
  set net [[$flop findITerm CLK] getNet]
  while { $net != "NULL" } {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return "$master [$inst getName]"
    }
  }
  return "nothing"
}
