# Setup and hold of a routed database with extracted wires, one mode and corner

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
source $::env(RC_SCRIPT)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# at_mean_arrival counts port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc slack_sums { side } {
  set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : "INF" }]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

lassign [slack_sums max] setup_worst setup_total setup_failing
lassign [slack_sums min] hold_worst hold_total hold_failing

set new [expr { ![file exists $::env(REPORT)] }]
set report [open $::env(REPORT) a]
if { $new } {
  puts $report "Routed timing with extracted wires ($::env(DATABASE)), ps"
  puts $report [format "%-6s %-6s %9s %10s %6s %9s %10s %6s" mode corner "setup WNS" "setup TNS" fails "hold WNS" "hold TNS" fails]
}
puts $report [format "%-6s %-6s %9.1f %10.1f %6d %9.1f %10.1f %6d" $::env(MODE) $::env(CORNER_NAME) \
  $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
close $report

report_checks -path_delay max -group_path_count 2 -fields { slew cap fanout } -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
