# Worst setup and hold path through each group of the partitions' input pins, one mode at one
# corner, timed flat or on the partitions' Liberty views (LEVEL)
set level [string trim $::env(LEVEL)]
if {$level ni {flat hier}} { error "LEVEL must be flat or hier, not $level" }
source [file join [file dirname [info script]] load_$level.tcl]
source [file join [file dirname [info script]] boundary_groups.tcl]
array set session [array get $level]
require_comparison_sdc

# Pin groups of every copy
set expected [setting PIN_GROUPS]
set clock_pins [setting CLOCK_PINS]
set pins {}
foreach instance $session(partitions) {
  lappend pins {*}[get_pins -of_objects [get_cells $instance] -filter "direction == input"]
}
set groups [group_by_stem $pins $expected $clock_pins "partition input pin"]

# Worst path of each group
# In flat timing the path runs through the pin to a register inside; on the views the
# pin itself is the endpoint of a Liberty check, and -through takes that too.
set rows {}
dict for {group members} $groups {
  foreach side {max min} check {setup hold} {
    lappend rows [list pin $group $check {*}[worst_path $side $members -through $members]]
  }
}
set pin_rows $rows

# Clock trees
# With TREE_ROOTS (label and cell pattern pairs) the failing endpoints are sorted by the trees
# of their launch and capture registers, for modes in which one clock drives every tree.
if {![info exists ::env(TREE_ROOTS)] || [string trim $::env(TREE_ROOTS)] eq ""} {
  write_rows $session(out)/pins.tsv $boundary_header $pin_rows
  exit 0
}

set roots {}
foreach {label pattern} [setting TREE_ROOTS] {
  set cells [get_cells -quiet -hierarchical $pattern]
  if {[llength $cells] != 1} { error "tree root $pattern of $label matches [llength $cells] cells" }
  dict set roots [get_full_name $cells] $label
}

# Each tree runs from its root's output through buffers, inverters and clock gates to the
# register clock pins, and stops at another root.
proc is_register_clock {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] in {"Reg Clk to Q" "Latch En to Q"}} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

array set tree {}
array set tree_pins {}
dict for {root label} $roots {
  set queue [get_pins -of_objects [get_cells $root] -filter "direction == output"]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {wire combinational}} continue
        set next [$edge to_pin]
        if {[info exists seen($next)]} continue
        set seen($next) 1
        set instance [get_full_name [$next instance]]
        if {[dict exists $roots $instance]} continue
        if {[is_register_clock $next]} {
          set tree($instance) $label
          lappend tree_pins($label) $next
        } else {
          lappend queue $next
        }
      }
      $edges finish
    }
  }
}
foreach register [all_registers -cells] {
  if {![info exists tree([get_full_name $register])]} {
    error "register [get_full_name $register] hangs on none of the trees [dict values $roots]"
  }
}

proc path_fields {end} {
  list [format %.2f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

proc partition_of {name} {
  foreach instance $::session(partitions) {
    if {[string match $instance/* $name]} { return $instance }
  }
  return ""
}

proc tree_of {pin} {
  if {[get_property $pin is_port]} { return "port [port_stem [get_full_name $pin]]" }
  set name [get_full_name [$pin instance]]
  if {![info exists ::tree($name)]} { error "[get_full_name $pin] is on no clock tree" }
  return $::tree($name)
}

# Failing endpoints by the trees of their worst path
set rows {}
foreach side {max min} check {setup hold} {
  set counts {}
  set worst {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    set where [expr {[partition_of [get_full_name $endpoint]] eq "" ? "top" : "partition"}]
    set key [list [tree_of [get_property $end startpoint]] [tree_of $endpoint] $where]
    dict incr counts $key
    if {![dict exists $worst $key] || [get_property $end slack] < [get_property [dict get $worst $key] slack]} {
      dict set worst $key $end
    }
  }
  dict for {key count} $counts {
    lappend rows [list failing $check {*}$key $count {*}[path_fields [dict get $worst $key]]]
  }
}

# Every pair of different trees inside the partitions, failing or not
set labels [lsort -unique [dict values $roots]]
foreach label $labels {
  set inside($label) {}
  foreach pin $tree_pins($label) {
    if {[partition_of [get_full_name $pin]] ne ""} { lappend inside($label) $pin }
  }
}
foreach launch $labels {
  foreach capture $labels {
    if {$launch eq $capture} continue
    set to [lmap pin $inside($capture) { $pin instance }]
    foreach side {max min} check {setup hold} {
      set ends [find_timing_paths -from $inside($launch) -to $to -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        lappend rows [list pair $check $launch $capture partition 0 - - -]
        continue
      }
      # The next search frees these path ends.
      set fields [path_fields [lindex $ends 0]]
      set count 0
      if {[lindex $fields 0] < 0} {
        set count [llength [find_timing_paths -from $inside($launch) -to $to -path_delay $side -slack_max 0 \
          -group_path_count 10000000 -endpoint_path_count 1]]
      }
      lappend rows [list pair $check $launch $capture partition $count {*}$fields]
    }
  }
}
write_rows $session(out)/trees.tsv {kind check launch capture where endpoints worst_slack startpoint endpoint} $rows
write_rows $session(out)/pins.tsv $boundary_header $pin_rows
