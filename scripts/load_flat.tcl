# Flat timing session: top and partition netlists, each copy's parasitics, one mode at one corner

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

# A run-time copy of the kit's sequential Liberty: the conditional fall arc of the clock gates
# disables their default arc when ENA or SE is held at 1 (the divider gates in shift mode),
# so OpenSTA would pass no rising edge and leave every register behind them unclocked.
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

proc read_parasitics {} {
  read_spef [need_file $::flat(top_spef)]
  foreach instance $::flat(partitions) {
    read_spef -path $instance [need_file $::flat(partition_spef)]
  }
}

set flat(root) [setting PROJECT_ROOT]
set flat(out) [setting OUT]
set flat(mode) [setting MODE]
set flat(corner) [setting CORNER]
set flat(top) [setting TOP]
set flat(top_netlist) [need_file [setting TOP_NETLIST]]
set flat(top_spef) [setting TOP_SPEF]
set flat(partition) [setting PARTITION]
set flat(partition_netlist) [need_file [setting PARTITION_NETLIST]]
set flat(partition_spef) [setting PARTITION_SPEF]
set flat(partitions) [setting PARTITIONS]
file mkdir $flat(out)

# Libraries
suppress_msg 1212
foreach lib [setting LIBERTY] {
  read_liberty [timer_view [need_file $lib] $flat(out)/liberty]
}

# Netlists
read_verilog $flat(top_netlist)
read_verilog $flat(partition_netlist)
link_design $flat(top)
foreach instance $flat(partitions) {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $flat(partition)} {
    error "$instance is not an instance of $flat(partition) in $flat(top_netlist)"
  }
}

# Parasitics
read_parasitics

# Constraints
# The SDC asks for mean clock arrivals, after which the timer keeps each net's reduced
# model and misses a later set_load, so the parasitics are read once more after it.
set clock_tree_built 1
set ::env(SIGNOFF_MODE) $flat(mode)
set ::env(SIGNOFF_CORNER) $flat(corner)
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $flat(corner)]
set here [pwd]
cd $flat(root)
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
read_parasitics

# Annotation
# Drivers whose net has no load are left out of the extraction, and do not count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "parasitic annotation report not understood:\n$annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is neither a pin nor a port"
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded drivers have no parasitics, such as [lindex $unannotated 0]"
}
