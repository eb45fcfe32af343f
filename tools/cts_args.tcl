# ==============================================================================
# cts_args.tcl : tree options of the layout tool
# ==============================================================================

# The stock flow builds its options from the CTS_* variables. laypnr spends
# skew on data paths unless -max_skew bounds it, and aims at the library's
# clock slew, which is above sign-off's, so both bounds are added here.
set cts_args [list -sink_clustering_enable -repair_clock_nets]
foreach {variable flag} {
  CTS_BUF_DISTANCE     -distance_between_buffers
  CTS_CLUSTER_SIZE     -sink_clustering_size
  CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter
  CTS_BUF_LIST         -buf_list
  CTS_MAX_SKEW         -max_skew
  CTS_MAX_SLEW         -max_slew
  CTS_MAX_SINK_SLEW    -max_sink_slew
} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend cts_args $flag $::env($variable)
  }
}
set ::env(CTS_ARGS) $cts_args
puts "Tree options: $cts_args"

# A level's own clock structure, built ahead of the tree builder, may add
# to these options
if { [info exists ::env(CLOCK_TREE_TCL)] && $::env(CLOCK_TREE_TCL) ne "" } {
  source $::env(CLOCK_TREE_TCL)
}
