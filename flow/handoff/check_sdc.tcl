# A mode's constraints read on the level's netlist, every object found

proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "\nError: $error"
  }
  return $text
}

set name "$::env(TOP) constraints [file tail $::env(SDC)]"

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Every message counts: the timer only warns when a pattern matches no port, pin,
# cell, net or clock, and then drops that part of the command.
set failures [lsearch -all -inline -regexp [split [captured { read_sdc $::env(SDC) }] \n] {^(Warning|Error)}]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {![llength $clocks]} {
  lappend failures "no clock"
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
puts "PASS $name: clocks [join $clocks {, }]"
