# ==============================================================================
# clock_leaves.tcl : RVT leaf buffers of the clock tree
# ==============================================================================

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
