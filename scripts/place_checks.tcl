# ==============================================================================
# place_checks.tcl : placed-design checks for continuous integration
# ==============================================================================

set def_file   $::env(CHECK_DEF)
set sdc_file   $::env(CHECK_SDC)
set extra_lefs [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]
set extra_libs [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : ""}]
set platform   $::env(FLOW_HOME)/platforms/asap7
set failures   {}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}

set lib_dir [file join [pwd] build/check_libs]
file mkdir $lib_dir
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    set pattern $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*
    foreach packed [glob -nocomplain $pattern] {
      set plain $lib_dir/[file rootname [file tail $packed]]
      if {[file extension $packed] eq ".gz"} {
        if {![file exists $plain]} {
          exec gzip -dc $packed > $plain
        }
        read_liberty $plain
      } else {
        read_liberty $packed
      }
    }
  }
}
foreach lib $extra_libs {
  read_liberty $lib
}

read_def $def_file

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------
# An SDC command whose object query matches nothing only warns. The markers
# let place_checks.sh count every message raised while the SDC is read.
puts "SDC BEGIN"
read_sdc $sdc_file
puts "SDC END"

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------
with_output_to_variable setup_log {
  check_setup -unconstrained_endpoints -verbose
}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "constraints: $line"
  }
}

# ------------------------------------------------------------------------------
# Placement legality
# ------------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "supply: [expr {$open_supplies - 10}] more unconnected supply pins"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts "placed cells: [llength [$block getInsts]]"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "PLACE CHECKS FAIL: [llength $failures] problems in $def_file"
  exit 1
}
puts "PLACE CHECKS PASS: $def_file"
exit 0
