# Share of SLVT cells among the standard cells of each level

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is missing"
  }
  return [string trim $::env($name)]
}

suppress_msg 1212
foreach lib [setting LIBERTY] {
  read_liberty $lib
}

set limit [setting LIMIT]
set macros [setting MACROS]
set partitions [setting PARTITIONS]
set out [setting OUT]
file mkdir $out
set report [open $out/slvt_share.rpt w]
puts $report [format "%-12s %8s %8s %8s %8s %8s %6s  %s" level cells SLVT LVT RVT "SLVT %" limit netlist]
set failed 0

# Each level alone: the partitions are black boxes at the top, and macros are no cells.
foreach {level netlist} [setting LEVELS] {
  if {![file isfile $netlist]} {
    error "missing netlist $netlist"
  }
  read_verilog $netlist
  link_design $level
  set count [dict create SL 0 L 0 R 0]
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0 || $master in $macros} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
      error "$name is a $master, which is neither a kit cell of a known threshold voltage nor a macro"
    }
    dict incr count $flavour
  }
  set cells [tcl::mathop::+ {*}[dict values $count]]
  if {$cells == 0} {
    error "$netlist holds no standard cell of $level"
  }
  set share [expr {100.0 * [dict get $count SL] / $cells}]
  puts $report [format "%-12s %8d %8d %8d %8d %8.2f %6s  %s" $level $cells \
    [dict get $count SL] [dict get $count L] [dict get $count R] $share $limit $netlist]
  if {$share > $limit} {
    puts $report [format "FAIL %s SLVT share %.2f%% over %s%%" $level $share $limit]
    set failed 1
  }
}
puts $report [expr {$failed ? "FAIL SLVT share" : "PASS SLVT share"}]
close $report

set file [open $out/slvt_share.rpt r]
puts -nonewline [read $file]
close $file
exit $failed
