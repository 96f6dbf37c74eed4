# Output port ECO on the routed database
# A dense output register can be placed on the far side of a centre SRAM pair from
# its pin, and its net then goes round the pair through a chain of slew buffers
# sized for the wire at the limit. Each output that misses its budget by less than
# the margin gets the strongest cell of its function, up to a drive of
# TOP_PORT_ECO_MAX_DRIVE, for every buffer and inverter between its register and
# its pin, and for the register. The cells stay where
# they are, so that only the nets at their pins are routed again.

source $::env(TOP_FLOW_DIR)/modes.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::port_eco_modes { func { slow fast } shift { shift_slow shift_fast } }
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

proc late_outputs { margin } {
  set ports {}
  foreach { mode scenes } $::port_eco_modes {
    set_mode $mode
    foreach path [find_timing_paths -path_delay max -scenes $scenes -to [all_outputs] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      lappend ports [get_full_name [get_property $path endpoint]]
    }
  }
  set_mode func
  return [lsort -unique $ports]
}

# Cells from the launching register to the port, through buffers and inverters
proc output_chain { bterm } {
  set chain {}
  set net [$bterm getNet]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return {}
    }
    lappend chain $driver
    set master [[$driver getMaster] getName]
    if { ![regexp {^(BUF|INV)} $master] } {
      return $chain
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Flat timing takes the outputs' budget from a partition register near the mean
# clock arrival, whose clock shares only the root mux with the top's registers.
# The reconvergence credit that the top's own reference register gives (44 ps at
# dense_data[668] in release_3, against 19 ps flat) does not hold there, so the
# outputs are chosen without any.
set ::sta_crpr_enabled 0
set ports [late_outputs $::env(TOP_PORT_ECO_MARGIN)]
set ::sta_crpr_enabled 1
puts "Port ECO: [llength $ports] outputs below $::env(TOP_PORT_ECO_MARGIN) ps of setup slack without reconvergence credit"

proc strongest_cell { cell_name } {
  if { ![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $cell_name -> stem drive fast tail] } {
    return ""
  }
  set best ""
  set best_drive $drive
  foreach lib_cell [get_lib_cells -quiet */${stem}*${tail}] {
    set name [get_name $lib_cell]
    if { ![string match "${stem}\[0-9\]*" $name] || ![regexp {x(\d+)f?_ASAP7} $name -> other] } {
      continue
    }
    if { $other > $best_drive && $other <= $::env(TOP_PORT_ECO_MAX_DRIVE) } {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

global_route -start_incremental
set resized 0
foreach name $ports {
  set chain [output_chain [$block findBTerm $name]]
  if { [llength $chain] == 0 } {
    puts "Port ECO: $name left, no register found behind it"
    continue
  }
  foreach inst $chain {
    set stronger [strongest_cell [[$inst getMaster] getName]]
    if { $stronger ne "" } {
      replace_cell [get_cells [$inst getName]] $stronger
      incr resized
    }
  }
  puts "Port ECO: $name, [llength $chain] cells from [[lindex $chain end] getName] to its pin made stronger"
}
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0
source $::env(PROJECT_ROOT)/tools/layout_procs.tcl
puts "Port ECO: routing violations left after mending: [mend_routes]"

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "Port ECO: [llength [late_outputs 0]] outputs still below 0 ps"
set ::sta_crpr_enabled 0
puts "Port ECO: [llength [late_outputs 0]] outputs below 0 ps without reconvergence credit"
set ::sta_crpr_enabled 1
