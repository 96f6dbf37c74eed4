# Worst setup endpoints of the placed top at the slow corner

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "Worst setup endpoints by clock, placement parasitics, ideal clocks"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -group_path_count $::env(PATH_COUNT) \
    -endpoint_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    continue
  }
  puts $report "\n$name"
  puts $report [format "%10s  %-56s %s" "slack (ps)" startpoint endpoint]
  foreach path $paths {
    puts $report [format "%10.1f  %-56s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields { slew cap fanout } -digits 1
