# Setup timing of a placed database at the slow corner, by clock

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "Setup at SS with placement parasitics, ideal clocks ($::env(DATABASE))"
puts $report [format "%-12s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    puts $report [format "%-12s %10s %12s %10s" $name - - -]
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  puts $report [format "%-12s %10.1f %12.1f %10d" $name $worst $total $failing]
}
puts $report [format "%-12s %10.1f %12.1f" all [worst_slack -max] [total_negative_slack -max]]
close $report

report_checks -path_delay max -group_path_count 3 -fields { slew cap fanout } -digits 1
