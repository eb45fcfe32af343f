# ==============================================================================
# clock_tree.tcl : clk trunk, binary tree and leaves of the top
# ==============================================================================

source [file join [file dirname [info script]] floorplan_sizes.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Tile rows and channels
# ------------------------------------------------------------------------------
set tiles [tile_instances]
set rows  {}
foreach tile $tiles {
  set box [$tile getBBox]
  lappend rows [list [$box yMin] [$box yMax]]
}

# Control channel k lies between tiles 2k and 2k+1, pair channel j between
# tiles 2j+1 and 2j+2. The middle pair channel is the centre of the stack.
set control {}
for { set k 0 } { $k < 4 } { incr k } {
  lappend control [expr { ([lindex $rows [expr { 2 * $k }] 1] + [lindex $rows [expr { 2 * $k + 1 }] 0]) / 2 }]
}
set pair {}
for { set j 0 } { $j < 3 } { incr j } {
  lappend pair [expr { ([lindex $rows [expr { 2 * $j + 1 }] 1] + [lindex $rows [expr { 2 * $j + 2 }] 0]) / 2 }]
}

# The trunk and the two branches of the lower half run side by side across
# tiles 1 to 3, so they keep 2 um apart. Leaves sit at the tiles' clock pins.
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set spread   [expr { round(2.0 * $dbu) }]
set trunk_x  [expr { $centre_x - $spread }]
set lower_x  [expr { $centre_x + $spread }]
set upper_x  $centre_x
set strip_y  [expr { round($::strip_height / 2 * $dbu) }]

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
# Each sink of clk goes to one leaf. The tiles' clock gates and the column
# registers beside a pair of tiles hang from that pair's leaf. The rest of clk
# (dispatch, the reset registers) hangs from the strip's own branch.
set clk_net [[$block findBTerm clk] getNet]
set gates   [tile_clock_gates $tiles]
set leaf_gates   [dict create]
set leaf_columns [dict create]
set strip_sinks  {}
foreach iterm [$clk_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set tile [lsearch -exact $gates $inst]
  if { $tile >= 0 } {
    dict lappend leaf_gates [expr { $tile / 2 }] $iterm
    continue
  }
  if { [regexp {^u_(west|east)_column} [$inst getName] -> side] } {
    lassign [$inst getLocation] x y
    dict lappend leaf_columns [list [nearest_pair $rows $y] $side] $iterm
    continue
  }
  lappend strip_sinks $iterm
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# From the pin at the centre of the south edge to the middle pair channel,
# with one buffer in the strip and in each channel on the way
set trunk_master  BUFx16f_ASAP7_75t_L
set column_master BUFx12_ASAP7_75t_L
set strip_master  BUFx12_ASAP7_75t_L

set net [clock_buffer clk_trunk_0 $trunk_master $trunk_x $strip_y $clk_net]
set stops [list [lindex $control 0] [lindex $pair 0] [lindex $control 1] [lindex $pair 1]]
set index 1
foreach y $stops {
  set net [clock_buffer clk_trunk_$index $trunk_master $trunk_x $y $net]
  incr index
}
set root_net $net

# ------------------------------------------------------------------------------
# Binary tree
# ------------------------------------------------------------------------------
# Each half crosses one control channel to its pair channel, which feeds the
# control channels on either side of it. Every leaf is three equal segments
# from the root.
set lower [clock_buffer clk_lower_0 $trunk_master $lower_x [lindex $control 1] $root_net]
set lower [clock_buffer clk_lower_1 $trunk_master $lower_x [lindex $pair 0] $lower]
set upper [clock_buffer clk_upper_0 $trunk_master $upper_x [lindex $control 2] $root_net]
set upper [clock_buffer clk_upper_1 $trunk_master $upper_x [lindex $pair 2] $upper]
set branch_nets [list $lower $lower $upper $upper]

# ------------------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------------------
# A leaf drives the clock gates of its two tiles, which the floorplan fixed
# beside it (gate_sites.tcl), and one buffer at the channel's end in each
# stream column. The column registers
# hang below those, in trees of their own, padded after the tree is built.
set ::clock_tree_column_nets {}
set ::clock_tree_groups   [dict create]
set ::clock_tree_branches [dict create]
for { set k 0 } { $k < 4 } { incr k } {
  set y [lindex $control $k]
  set leaf_x [tile_clock_pin_x [lindex $tiles [expr { 2 * $k }]]]
  set leaf [clock_buffer clk_leaf_$k $trunk_master $leaf_x $y [lindex $branch_nets $k]]
  foreach iterm [dict get $leaf_gates $k] {
    move_sink $iterm $leaf
  }
  foreach side {west east} {
    set x [expr { $side == "west" ? [$die xMin] + round($::column_width / 2 * $dbu)
                                  : [$die xMax] - round($::column_width / 2 * $dbu) }]
    set column [clock_buffer clk_column_${k}_$side $column_master $x $y $leaf]
    set pins {}
    foreach iterm [dict get $leaf_columns [list $k $side]] {
      move_sink $iterm $column
      lappend pins [iterm_name $iterm]
    }
    lappend ::clock_tree_column_nets [$column getName]
    dict set ::clock_tree_groups clk_column_${k}_$side [list [expr { 2 * $k }] $pins]
  }
}

# ------------------------------------------------------------------------------
# Strip and axi_clk
# ------------------------------------------------------------------------------
# The strip's registers hang from a tap beside leaf 0, fed like a leaf from
# the pair channel above it, and from there one buffer down in the strip.
# axi_clk runs up beside the trunk to the middle pair channel and back down
# to the strip, through the same channels. Both branches thus pass the same
# kind and number of buffered M7 segments as the leaves, and the little
# padding left to match the columns is of the same cells as the columns'.
# The flow's extraction reads these segments about a third slower than
# sign-off's, which a padding chain in their place would not follow.
set tap   [clock_buffer clk_strip_tap $trunk_master $lower_x [lindex $control 0] [lindex $branch_nets 0]]
set strip [clock_buffer clk_strip $strip_master $lower_x [expr { $strip_y + round(2.0 * $dbu) }] $tap]
split_branch $strip $strip_sinks $strip_master

set axi_net   [[$block findBTerm axi_clk] getNet]
set axi_sinks {}
foreach iterm [$axi_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend axi_sinks $iterm
  }
}
set axi_x [expr { $centre_x - 3 * $spread }]
set net   $axi_net
set index 0
foreach y [concat $strip_y $stops [lrange [lreverse $stops] 1 end]] {
  set net [clock_buffer axi_clk_trunk_$index $trunk_master $axi_x $y $net]
  incr index
}
set axi [clock_buffer axi_clk_root $strip_master $axi_x [expr { $strip_y + round(2.0 * $dbu) }] $net]
split_branch $axi $axi_sinks $strip_master

global_connect

# ------------------------------------------------------------------------------
# Tree builder
# ------------------------------------------------------------------------------
# The tree builder works only below the listed nets: the column branches, the
# strip, axi_clk and every gated net behind them. The tiles' gates drive one
# clock pin each and need no tree.
set tree_nets [concat $::clock_tree_column_nets clk_strip_out clk_strip_free_out axi_clk_root_out \
                 axi_clk_root_free_out [gated_nets {clk_strip_out axi_clk_root_out}]]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list $tree_nets]]
utl::info FLW 940 "Clock trunk and leaves built; the tree builder works below [llength $tree_nets] nets"
