# Read ahead of the mode's SDC when a view or model is compared with flat timing

# Port budgets from the clock edge
# at_mean_arrival refers the budgets to the register nearest the mean clock arrival, which
# lies inside a partition in flat timing and at the top on the views, 7 to 12 ps earlier.
# While the tree counts as unbuilt it gives '-clock CLOCK' alone, so both runs time the
# ports from the same edge.
set ::clock_tree_built 0

# Bounds at ports count the clock latency
# A view or model folds the clock latency behind its pins into its arcs, where
# -ignore_clock_latency cannot reach it. A bound from or to a port (the resets and
# scan_out) therefore counts the latency in both runs. Bounds between clocks keep the option.
if {[info commands set_max_delay_as_written] eq ""} {
  rename set_max_delay set_max_delay_as_written
}
proc set_max_delay {args} {
  set between_clocks 0
  foreach option {-from -rise_from -fall_from -to -rise_to -fall_to} {
    set at [lsearch -exact $args $option]
    if {$at < 0} continue
    foreach object [lindex $args $at+1] {
      if {![catch {sta::object_type $object} type] && $type eq "Clock"} { set between_clocks 1 }
    }
  }
  if {!$between_clocks} {
    set args [lsearch -all -inline -not -exact $args -ignore_clock_latency]
  }
  uplevel 1 [list set_max_delay_as_written {*}$args]
}
