# A timing model reads in the timer and links each netlist that holds the level

proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "\nError: $error"
  }
  return $text
}

proc complaints {text} {
  lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}
}

set cell $::env(CELL)
set corner $::env(CORNER_NAME)
set name "$cell $corner model [file tail $::env(MODEL)]"
set failures {}

# Kit and macro libraries, then the model
foreach library $::env(LIBERTY) {
  read_liberty $library
}
foreach line [complaints [captured { read_liberty $::env(MODEL) }]] {
  lappend failures "read: $line"
}
set model [get_lib_cells -quiet ${cell}_$corner/$cell]
if {![llength $model]} {
  lappend failures "no cell $cell in a library named ${cell}_$corner"
}

# Every clock pin of the mode times some other pin
set timed {}
foreach clock [expr {[llength $model] ? $::env(CLOCKS) : {}}] {
  set pins {}
  foreach arcs [[lindex $model 0] timing_arc_sets] {
    set from [$arcs from]
    if {$from ne "NULL" && [$from name] eq $clock && [[$arcs to] name] ne $clock} {
      dict set pins [[$arcs to] name] 1
    }
  }
  if {![dict size $pins]} {
    lappend failures "no arc of $clock"
  }
  lappend timed "$clock ([dict size $pins])"
}

# Each netlist, one link after the other
foreach {netlist top} [expr {[llength $model] ? $::env(LINKS) : {}}] {
  foreach line [complaints [captured { read_verilog $netlist }]] {
    lappend failures "read [file tail $netlist]: $line"
  }
  foreach line [complaints [captured { link_design $top }]] {
    lappend failures "link $top: $line"
  }
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $cell"]
  if {![llength $instances]} {
    lappend failures "link $top: no instance of $cell"
  }
  lappend linked "$top ([llength $instances] of $cell)"
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $name: $failure"
  }
  if {[llength $failures] > 20} {
    puts "FAIL $name: [expr {[llength $failures] - 20}] more"
  }
  exit 1
}
puts "PASS $name: [llength [get_lib_pins ${cell}_$corner/$cell/*]] pins, ports timed by [join $timed {, }],\
  links [join $linked {, }]"
