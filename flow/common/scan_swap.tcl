# Scan flop swap after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if { $scan_enable == "NULL" } {
  utl::error FLW 10 "Scan enable net $::env(SCAN_ENABLE) not found"
}

# Each plain flop becomes the scan flop of the same edge, drive and threshold voltage
# (DFFHQNx2_ASAP7_75t_L to SDFHx2_ASAP7_75t_L). The masters differ in pins, so the
# instance is made anew under its name. Flops with an asynchronous set or reset have no
# scan twin and stay.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix] } {
    if { [string match DFF* $master_name] } {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  if { $scan_master == "NULL" } {
    utl::error FLW 11 "No scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin { CLK D QN } {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for { pin net } $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops swapped, [llength $kept] kept without scan"
foreach name $kept {
  puts "  not scanned: $name"
}

# Clock gates pass every pulse in shift.
set tied 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  if { [$test_enable getNet] != $scan_enable } {
    utl::warn FLW 12 "Clock gate [$inst getName] has its test enable on [[$test_enable getNet] getName], not on $::env(SCAN_ENABLE)"
  } else {
    incr tied
  }
}
puts "Scan swap: $tied clock gates enabled by $::env(SCAN_ENABLE)"

global_connect
