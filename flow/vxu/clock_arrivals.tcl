# ==============================================================================
# clock_arrivals.tcl : clock arrival by register group
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_SDC)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

if { [string match 6_* $::env(REPORT_STAGE)] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# A tile's group is its clock pin, whose own tree adds the view's
# min_clock_tree_path to max_clock_tree_path behind it.
proc arrival_group { pin } {
  if { [regexp {^g_tile\[(\d)\]\.u_tile/} $pin -> tile] } {
    return "tile $tile clock pin"
  }
  if { [regexp {^u_(west|east)_column\.(arrive|stream_out)\[(\d+)\]} $pin -> side kind bit] } {
    return "$side column $kind, row [expr { $bit / 128 }]"
  }
  if { [regexp {^(u_[a-z]+)} $pin -> module] } {
    return $module
  }
  return "top registers"
}

# Capture latency at each end: early at setup, late at hold. The arrival is
# taken midway, as the port budgets take it.
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-6s %-8s %-34s %6s %8s %8s %8s" corner clock group ends min mean max]
foreach corner $::env(CORNERS) {
  set early [dict create]
  set late  [dict create]
  foreach {side store} {max early min late} {
    foreach end [find_timing_paths -path_delay $side -corner $corner \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      if { [$end target_clk] == "NULL" } {
        continue
      }
      set key [list [get_name [$end target_clk]] [get_full_name [$end pin]]]
      dict set $store $key [sta::time_sta_ui [$end target_clk_delay]]
    }
  }
  set groups [dict create]
  dict for {key time} $early {
    if { ![dict exists $late $key] } {
      continue
    }
    lassign $key clock pin
    set nominal [expr { ($time + [dict get $late $key]) / 2 }]
    dict lappend groups [list $clock [arrival_group $pin]] $nominal
  }
  foreach group [lsort [dict keys $groups]] {
    set times [lsort -real [dict get $groups $group]]
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    puts $report [format "%-6s %-8s %-34s %6d %8.1f %8.1f %8.1f" $corner {*}$group \
      [llength $times] [lindex $times 0] $mean [lindex $times end]]
  }
}

# ------------------------------------------------------------------------------
# Trunk and branches
# ------------------------------------------------------------------------------
# Routed length by layer of each net that the clock structure script built
# above the leaves, with its buffer's place
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts $report ""
puts $report [format "%-14s %-10s %16s %8s  %s" net driver "at (um)" "um" "by layer"]
set names {}
foreach net [$block getNets] {
  if { [regexp {^(clk_(trunk|lower|upper|leaf)_\d+|clk_strip_tap|axi_clk_trunk_\d+)_out$} [$net getName]] } {
    lappend names [$net getName]
  }
}
foreach name [lsort -dictionary $names] {
  set net [$block findNet $name]
  set lengths [dict create]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        continue
      }
      set length [expr { max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY]) }]
      dict incr lengths [[$shape getTechLayer] getName] $length
    }
  }
  set total 0
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    set total [expr { $total + [dict get $lengths $layer] }]
    lappend layers [format "%s %.1f" $layer [expr { double([dict get $lengths $layer]) / $dbu }]]
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  puts $report [format "%-14s %-10s %7.1f %8.1f %8.1f  %s" [$net getName] [[$driver getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [expr { double($total) / $dbu }] [join $layers ", "]]
}
close $report
