# An abstract reads on the kit's technology LEF and gives the level as a block with pins

foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
tee -quiet -variable messages [list read_lef $::env(LEF)]

set failures {}
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    lappend failures "read: $line"
  }
}

set master [[ord::get_db] findMaster $::env(CELL)]
if {$master eq "NULL"} {
  lappend failures "no macro $::env(CELL)"
} else {
  if {[$master getType] ne "BLOCK"} {
    lappend failures "class [$master getType] instead of BLOCK"
  }
  if {[$master getWidth] <= 0 || [$master getHeight] <= 0} {
    lappend failures "no size"
  }
  set pins [$master getMTerms]
  if {![llength $pins]} {
    lappend failures "no pins"
  }
  foreach pin $pins {
    set shapes 0
    foreach port [$pin getMPins] {
      incr shapes [llength [$port getGeometry]]
    }
    if {!$shapes} {
      lappend failures "pin [$pin getName] has no shape"
    }
  }
}

set name "$::env(CELL) abstract [file tail $::env(LEF)]"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $name: $failure"
  }
  exit 1
}
puts "PASS $name: block [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength $pins] pins"
