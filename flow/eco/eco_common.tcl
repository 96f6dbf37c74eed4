# Settings, libraries, timing modes and small procs of both stages of the ECO

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "setting $name is missing"
  }
  return [string trim $::env($name)]
}

# Both corners are loaded, the slow one for setup and the fast one for hold.
proc eco_libraries {} {
  define_corners slow fast
  foreach library [setting LIBERTY] {
    read_liberty -corner slow $library
  }
  foreach library [setting LIBERTY_FAST] {
    read_liberty -corner fast $library
  }
}

proc touch { net } {
  if { $net ne "NULL" } {
    dict set ::touched [$net getName] 1
  }
}

# The database keeps the brackets of a register's name escaped, as its netlist had it,
# so that the names in its DEF, netlist and parasitics agree.
proc database_name { name } {
  return [string map {"[" "\\[" "]" "\\]"} $name]
}

# The functional mode at both corners, and the test modes at both corners for the hold
# of the new logic: scan shift with scan_mode and scan_en free, as the frozen top's repair
# has it, and capture.
# The constraints are read at the global level, as a flow reads them.
proc eco_timing_modes {} {
  uplevel #0 {
    source [setting RC_SCRIPT]
    set ::clock_tree_built 1
    set_mode func
    read_sdc [setting SDC]
    set_propagated_clock [all_clocks]
    set_mode shift
    define_scene shift_slow -mode shift -liberty [setting LIBERTY]
    define_scene shift_fast -mode shift -liberty [setting LIBERTY_FAST]
    read_sdc -mode shift [setting SHIFT_SDC]
    set_mode shift
    unset_case_analysis [get_ports {scan_mode scan_en}]
    set_propagated_clock [all_clocks]
    set_mode capture
    define_scene capture_slow -mode capture -liberty [setting LIBERTY]
    define_scene capture_fast -mode capture -liberty [setting LIBERTY_FAST]
    read_sdc -mode capture [setting CAPTURE_SDC]
    set_mode capture
    set_propagated_clock [all_clocks]
    set_mode func
  }
}
