# ==============================================================================
# clock_procs.tcl : queries and edits for the top's clock tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------
# Tile copies from south to north
proc tile_instances { } {
  set master [tile_master]
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getMaster] == $master } {
      lappend tiles [list [[$inst getBBox] yMin] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $tiles] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# The clock gate that drives each tile's clock pin, in the order of the tiles
proc tile_clock_gates { tiles } {
  set gates {}
  foreach tile $tiles {
    set driver [[[$tile findITerm clk] getNet] getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 941 "The clock pin of [$tile getName] has no driver"
    }
    lappend gates [$driver getInst]
  }
  return $gates
}

proc tile_clock_pin_x { tile } {
  set box [[$tile findITerm clk] getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

proc bterm_centre { name } {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The pair of tile rows (0 to 3) whose span holds y, the nearest one outside
# them
proc nearest_pair { rows y } {
  set best 0
  set distance {}
  for { set k 0 } { $k < 4 } { incr k } {
    set low  [lindex $rows [expr { 2 * $k }] 0]
    set high [lindex $rows [expr { 2 * $k + 1 }] 1]
    set away [expr { $y < $low ? $low - $y : ($y > $high ? $y - $high : 0) }]
    if { $distance == "" || $away < $distance } {
      set best $k
      set distance $away
    }
  }
  return $best
}

# Output nets of the clock gates below the named nets, at any depth
proc gated_nets { names } {
  set block [ord::get_db_block]
  set found {}
  set pending $names
  while { [llength $pending] } {
    set pending [lassign $pending name]
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      set gated [[$inst findITerm GCLK] getNet]
      if { $gated != "NULL" && [$gated getName] ni $found } {
        lappend found [$gated getName]
        lappend pending [$gated getName]
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
# A clock buffer centred on x, y (database units), driven by input; returns
# its new output net, named after the buffer with _out (a netlist cannot give
# a net and an instance one name)
proc clock_buffer { name master_name x y input } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  return $output
}

proc move_sink { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

# Hangs the clock gates among sinks on net, and the other sinks on a new
# buffer below it, named after net's driver with _free. Each gate and the
# free buffer is kept with the names of the registers below it, for padding.
proc split_branch { net sinks master } {
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set free [clock_buffer [$driver getName]_free $master \
              [expr { $x + [[$driver getMaster] getWidth] / 2 }] [expr { $y + round(2.0 * [[ord::get_db_block] getDbUnitsPerMicron]) }] $net]
  set groups {}
  set free_pins {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      move_sink $iterm $net
      set gated_pins {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if { [$load isInputSignal] } {
          lappend gated_pins [iterm_name $load]
        }
      }
      lappend groups [list [$inst getName] CLK $gated_pins]
    } else {
      move_sink $iterm $free
      lappend free_pins [iterm_name $iterm]
    }
  }
  lappend groups [list [[[$free getFirstOutput] getInst] getName] A $free_pins]
  dict set ::clock_tree_branches [$driver getName] $groups
}

# ------------------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------------------
proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean late arrival at SS of a list of pin names, in ps
proc mean_arrival { names } {
  set sum 0.0
  foreach name $names {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $names] }]
}

# Puts one buffer ahead of the input pin of the instance named driver and
# returns it
proc pad_ahead { driver pin master_name index } {
  set block  [ord::get_db_block]
  set inst   [$block findInst $driver]
  set input  [[$inst findITerm $pin] getNet]
  set name   [regsub -all {[^A-Za-z0-9_]+} $driver _]_pad_$index
  lassign [$inst getLocation] x y
  set pad    [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net    [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$pad findITerm A] connect $input
  [$pad findITerm Y] connect $net
  move_sink [$inst findITerm $pin] $net
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  return $pad
}

# Pads ahead of driver's input pin while the mean arrival at the registers
# named in names lies more than half a pad short of target. The last pad
# then takes the size that comes nearest, and a pad of each size more is
# tried too. Returns the mean arrival.
proc pad_branch { driver pin names target } {
  set master BUFx4_ASAP7_75t_L
  set sizes  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
  set before [mean_arrival $names]
  set now    $before
  set step   20.0
  set index  0
  set pad    ""
  set best   [list [expr { abs($target - $now) }] "" ""]
  while { $target - $now > $step / 2 } {
    set pad [pad_ahead $driver $pin $master $index]
    incr index
    estimate_parasitics -placement
    set last $now
    set now  [mean_arrival $names]
    set step [expr { $now - $last }]
  }
  if { $pad != "" } {
    set best [nearest_size $pad $sizes $names $target [list [expr { abs($target - $now) }] [$pad getName] $master]]
    replace_cell [$pad getName] $master
  }
  # One pad more, of each size, for a branch still short
  if { $target > $now } {
    set extra [pad_ahead $driver $pin $master $index]
    set best  [nearest_size $extra $sizes $names $target $best]
    if { [lindex $best 1] != [$extra getName] } {
      unpad_ahead $driver $pin $extra
    } else {
      incr index
    }
  }
  if { [lindex $best 1] != "" } {
    replace_cell [lindex $best 1] [lindex $best 2]
  }
  estimate_parasitics -placement
  set now [mean_arrival $names]
  utl::info FLW 942 [format "%s: %d pads, mean arrival %.1f to %.1f ps, target %.1f ps" \
    $driver $index $before $now $target]
  return $now
}

# Tries each size on pad and returns {miss name size} of the nearest arrival
# to target, or best where none comes nearer
proc nearest_size { pad sizes names target best } {
  foreach size $sizes {
    replace_cell [$pad getName] $size
    estimate_parasitics -placement
    set miss [expr { abs($target - [mean_arrival $names]) }]
    if { $miss < [lindex $best 0] } {
      set best [list $miss [$pad getName] $size]
    }
  }
  return $best
}

# Takes the pad just ahead of driver's input pin out again
proc unpad_ahead { driver pin pad } {
  set block [ord::get_db_block]
  set input [[$pad findITerm A] getNet]
  set net   [[$pad findITerm Y] getNet]
  move_sink [[$block findInst $driver] findITerm $pin] $input
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
}

# Pads a branch split by split_branch, named by its root buffer: first the
# root, until the latest of its groups reaches target, then each group that
# is still short
proc pad_split_branch { driver target } {
  set groups [dict get $::clock_tree_branches $driver]
  set latest {}
  foreach group $groups {
    set mean [mean_arrival [lindex $group 2]]
    if { $latest == "" || $mean > [lindex $latest 0] } {
      set latest [list $mean [lindex $group 2]]
    }
  }
  pad_branch $driver A [lindex $latest 1] $target
  foreach group $groups {
    lassign $group gate pin names
    pad_branch $gate $pin $names $target
  }
}

# Late insertion inside a tile at SS, midway between the view's earliest and
# latest register, with the SDC's 5% late derate
proc tile_insertion { } {
  foreach lib $::env(SLOW_LIB_FILES) {
    if { [string match *vxu_tile_SS.lib $lib] } {
      set text [read [set file [open $lib]]]
      close $file
      set values {}
      foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\([^)]*\) \{\s*values\("([^"]*)"} $kind]
        regexp $pattern $text -> row
        lappend values [lindex [split $row ,] 2]
      }
      return [expr { 1.05 * ([lindex $values 0] + [lindex $values 1]) / 2 }]
    }
  }
  utl::error FLW 943 "No slow view of the tile is loaded"
}
