# Worst setup and hold path from or to each group of the top's ports, one mode at one corner,
# timed flat or on the top's own Liberty model (LEVEL)
set level [string trim $::env(LEVEL)]
if {$level ni {flat model}} { error "LEVEL must be flat or model, not $level" }
source [file join [file dirname [info script]] boundary_groups.tcl]

if {$level eq "flat"} {
  source [file join [file dirname [info script]] load_flat.tcl]
  array set session [array get flat]
} else {
  proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "setting $name is missing"
    }
    return [string trim $::env($name)]
  }
  proc need_file {path} {
    if {![file isfile $path] || ![file readable $path]} { error "missing file $path" }
    return $path
  }

  # The model in a context netlist with the top's own ports
  proc port_declarations {netlist top} {
    set file [open $netlist r]
    set declarations {}
    set inside 0
    while {[gets $file line] >= 0} {
      if {!$inside} {
        set inside [regexp "^module $top\\M" $line]
        continue
      }
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
      } elseif {[llength $declarations] && [regexp {^\s*(wire|[A-Za-z_]\S*\s+\S+\s*\()} $line]} {
        break
      }
    }
    close $file
    if {![llength $declarations]} { error "no port of module $top found in $netlist" }
    return $declarations
  }

  # Commands that name the top's inner pins, cells or generated clocks have nothing to
  # act on around the model. They are skipped, and listed in the log.
  proc source_around_model {path} {
    set file [open $path r]
    set command ""
    foreach line [split [read $file] \n] {
      append command $line \n
      if {![info complete $command]} continue
      set text [string trim $command]
      set command ""
      if {$text eq "" || [string index $text 0] eq "#"} continue
      if {[catch {uplevel #0 $text} message]} {
        puts "Skipped around the model: [lindex [split $text \n] 0] ($message)"
      }
    }
    close $file
  }

  set session(root) [setting PROJECT_ROOT]
  set session(out) [setting OUT]
  set session(mode) [setting MODE]
  set session(corner) [setting CORNER]
  set session(top) [setting TOP]
  file mkdir $session(out)

  suppress_msg 1212
  foreach lib [setting LIBERTY] {
    read_liberty [need_file $lib]
  }
  read_liberty [need_file [setting TOP_MODEL]]

  set context $session(out)/$session(top)_context.v
  set declarations [port_declarations [need_file [setting TOP_NETLIST]] $session(top)]
  set file [open $context w]
  puts $file "module $session(top)_context ([join [lmap port $declarations {lindex $port 2}] {, }]);"
  foreach port $declarations {
    puts $file "  [join [lsearch -all -inline -not [lrange $port 0 2] {}] { }];"
  }
  puts $file "  $session(top) u_model ([join [lmap port $declarations {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $context
  link_design $session(top)_context
  set model_pins [lmap pin [get_pins -of_objects [get_cells u_model]] { get_name $pin }]
  foreach port [get_ports *] {
    if {[get_name $port] ni $model_pins} { error "the model has no pin [get_name $port]" }
  }

  set ::env(SIGNOFF_MODE) $session(mode)
  set ::env(SIGNOFF_CORNER) $session(corner)
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $session(corner)]
  set here [pwd]
  cd $session(root)
  foreach sdc [setting SDC] {
    if {[file extension $sdc] eq ".tcl"} {
      source [need_file $sdc]
    } else {
      source_around_model [need_file $sdc]
    }
  }
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
}

require_comparison_sdc

# Worst path of each port group, with the SDC's derates and then without
# The model's check arcs keep the derates of the session that wrote them, and its delay
# arcs are derated here as flat timing is, so the derated run compares like with like.
# The run without derates shows what they change at each group. ports.tsv comes last,
# so that it stands only for a session that wrote both.
set groups [group_by_stem [get_ports *] [setting PORT_GROUPS] [setting CLOCK_PORTS] "top port"]
proc port_rows {groups} {
  set rows {}
  dict for {group ports} $groups {
    set direction [lsort -unique [lmap port $ports { get_property $port direction }]]
    if {$direction eq "input"} {
      set through -from
    } elseif {$direction eq "output"} {
      set through -to
    } else {
      error "ports of group $group are $direction"
    }
    foreach side {max min} check {setup hold} {
      lappend rows [list port $group $check {*}[worst_path $side $ports $through $ports]]
    }
  }
  return $rows
}

set derated [port_rows $groups]
unset_timing_derate
write_rows $session(out)/ports_no_derate.tsv $boundary_header [port_rows $groups]
write_rows $session(out)/ports.tsv $boundary_header $derated
