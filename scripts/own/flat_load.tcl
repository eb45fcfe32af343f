# ==============================================================================
# flat_load.tcl : both levels linked flat, with parasitics
# ==============================================================================

# Settings come from the environment: FLAT_LIBS, FLAT_TILE_NETLIST,
# FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_TILE_SPEF (empty for none) and FLAT_SDC.
foreach name {FLAT_LIBS FLAT_TILE_NETLIST FLAT_TOP_NETLIST FLAT_SDC} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "error: $name is not set"
    exit 1
  }
}

catch { suppress_msg 1212 }

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design vxu

set tile_instances [get_cells -filter "ref_name == vxu_tile" *]
if { [llength $tile_instances] != 8 } {
  puts "error: [llength $tile_instances] tile instances in the top netlist, not 8"
  exit 1
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Sign-off writes a flat layout's SPEF with '|' as divider where names hold a
# slash, so the divider is taken from each file.
proc read_parasitics { spef args } {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

set parasitics 0
if { [info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) != "" } {
  read_parasitics $::env(FLAT_TOP_SPEF)
  foreach instance $tile_instances {
    read_parasitics $::env(FLAT_TILE_SPEF) -path [get_full_name $instance]
  }
  set parasitics 1
}
puts "parasitics: [expr { $parasitics ? {read for the top and 8 tiles} : {none} }]"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The SDC takes its port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
