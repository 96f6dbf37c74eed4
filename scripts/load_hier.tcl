# Hierarchical timing session: the top's netlist and parasitics, each partition by its
# Liberty view, one mode at one corner

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is missing"
  }
  return [string trim $::env($name)]
}

proc need_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "missing file $path"
  }
  return $path
}

# The same run-time copy of the kit's sequential Liberty as in flat timing, so that
# the top's divider gates pass the clock in shift and capture.
proc timer_view {lib folder} {
  if {[file extension $lib] ne ".lib"} { return $lib }
  set file [open $lib r]
  set text [read $file]
  close $file
  set count [regsub -all {(timing_type\s*:\s*combinational_fall;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} { return $lib }
  file mkdir $folder
  set copy [file join $folder [file tail $lib]]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

set hier(root) [setting PROJECT_ROOT]
set hier(out) [setting OUT]
set hier(mode) [setting MODE]
set hier(corner) [setting CORNER]
set hier(top) [setting TOP]
set hier(top_netlist) [need_file [setting TOP_NETLIST]]
set hier(top_spef) [need_file [setting TOP_SPEF]]
set hier(partition) [setting PARTITION]
set hier(partition_view) [need_file [setting PARTITION_VIEW]]
set hier(partitions) [setting PARTITIONS]
file mkdir $hier(out)

# Libraries
suppress_msg 1212
foreach lib [setting LIBERTY] {
  read_liberty [timer_view [need_file $lib] $hier(out)/liberty]
}
read_liberty $hier(partition_view)

# Netlist
read_verilog $hier(top_netlist)
link_design $hier(top)
foreach instance $hier(partitions) {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $hier(partition)} {
    error "$instance is not an instance of $hier(partition) in $hier(top_netlist)"
  }
  if {[get_property $cell is_hierarchical]} {
    error "$instance is linked to a netlist, not to the view $hier(partition_view)"
  }
}

# Constraints, then the parasitics once more, as in flat timing
read_spef $hier(top_spef)
set clock_tree_built 1
set ::env(SIGNOFF_MODE) $hier(mode)
set ::env(SIGNOFF_CORNER) $hier(corner)
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $hier(corner)]
set here [pwd]
cd $hier(root)
foreach sdc [setting SDC] {
  source [need_file $sdc]
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $hier(top_spef)
