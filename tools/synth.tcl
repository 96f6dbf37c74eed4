# Synthesis of one level with gatesyn; settings come from the environment (tools/tools.mk)

proc var { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set top [var SYNTH_TOP]
set out [var SYNTH_OUT]
file mkdir $out $out/reports $out/reference
set_thread_count [var NUM_CORES 8]

# Libraries
read_liberty -dont_use [var SYNTH_DONT_USE] {*}[var SYNTH_LIBS]
read_lef {*}[var SYNTH_LEFS]
set_tie_cells -per_port -z_outputs
set_port_buffer -none
set_design_rules -keep_tap_names -same_polarity

# Sources
set rtl_args [list -top $top -ignore_assertions]
foreach param [var SYNTH_PARAMS] {
  lappend rtl_args -parameter $param
}
read_rtl {*}$rtl_args {*}[var SYNTH_FILES]

# Register policy
# Registers keep their RTL names and are never joined or dropped as constant, so that
# equivalence and sign-off checks pair them with the RTL one to one.
set_register_policy keep
set_keep_registers

# Clock gating
set_clock_gating -min_bits [var SYNTH_CLOCK_GATE_MIN_BITS 8]

read_sdc -read_dir [var SYNTH_SDC_DIR [file dirname [var SYNTH_SDC]]] [var SYNTH_SDC]

# Instantiated clock gates stay as written, also those that are always enabled, since
# the constraints define clocks on their outputs.
set instantiated_gates [get_cells -quiet -filter {ref_name =~ ICG*} *]
if { [llength $instantiated_gates] > 0 } {
  set_dont_touch $instantiated_gates
}

synthesize -effort [var SYNTH_EFFORT medium] -stages $out/hints

# Results for equivalence
write_hints $out/hints
write_register_record $out/reports/registers.tsv
write_reference -findings $out/reports/reference_findings.txt $out/reference/$top.v

# Reports
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cell_usage.txt
report_estimate > $out/reports/estimate.txt
report_checks -path_count 8 > $out/reports/checks.txt
report_self_check > $out/reports/self_check.txt

# Cell summary
set cells 0
set registers 0
set gates 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr cells
  set area [expr { $area + [get_property $cell area] }]
  if { [regexp {^(DFF|SDF|DHL|DLL)} $master] } { incr registers }
  if { [string match ICG* $master] } { incr gates }
  if { [string match *_SL $master] } { incr slvt }
}
set summary [open $out/reports/summary.txt w]
puts $summary "instances $cells"
puts $summary "registers $registers"
puts $summary "clock_gates $gates"
puts $summary "slvt_instances $slvt"
puts $summary [format "slvt_percent %.1f" [expr { 100.0 * $slvt / $cells }]]
puts $summary [format "area_um2 %.3f" $area]
close $summary

# Netlist
# Inferred clock gates come with their test enable tied low by a tie cell. It is moved
# to the scan enable port here, so that the gates pass every pulse in shift.
write_netlist $out/$top.raw.v
set file [open $out/$top.raw.v r]
set text [read $file]
close $file
set test_enable [var SYNTH_TEST_ENABLE scan_en]
set enable_nets {}
foreach { match net } [regexp -all -inline {\.SE\(([^()\s]+)\)} $text] {
  if { $net ni $enable_nets } { lappend enable_nets $net }
}
set moved 0
foreach net $enable_nets {
  set quoted [string map {$ \\$ [ \\[ ] \\] . \\.} $net]
  set tie "  TIELO\\S+ \\S+ \\(\n    \\.L\\($quoted\\)\n  \\);\n"
  set uses [regexp -all "\\($quoted\\)" $text]
  set loads [regexp -all "\\.SE\\($quoted\\)" $text]
  if { [regexp $tie $text] && $uses == $loads + 1 } {
    regsub $tie $text "" text
    set text [string map [list ".SE($net)" ".SE($test_enable)" "  wire $net;\n" ""] $text]
    incr moved $loads
  }
}
puts "Note: $moved clock gate test enables moved to $test_enable"
set file [open $out/$top.v w]
puts -nonewline $file $text
close $file
