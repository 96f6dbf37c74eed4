# frm_slice global route: repair in both modes, as after the clock tree

source $::env(PROJECT_ROOT)/flow/frm_slice/modes.tcl
