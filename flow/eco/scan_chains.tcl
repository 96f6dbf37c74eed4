# Top scan chains traced in a routed DEF, reported as the stitch reports them

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set first_chain $::env(SCAN_FIRST_CHAIN)
set chain_count $::env(SCAN_CHAINS)

# Scan stages fed by a net: scan inputs of flops, lockup latches and scan_out ports,
# through buffers
proc next_stages { net } {
  set stages {}
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [string match "$::env(SCAN_OUT)\\\[*" [$bterm getName]] } {
        lappend stages [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SI" } {
        lappend stages [list flop $inst]
      } elseif { $pin eq "D" && [regexp {^D[HL]Lx} $master] } {
        lappend stages [list latch $inst]
      } elseif { $pin eq "A" && [regexp {^(BUF|HB)} $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $stages
}

# Clock tree of a flop: the port, or the first cell past the buffers, inverters and
# clock gates, that its clock comes from
proc clock_source { net } {
  set start $net
  if { [info exists ::sources($start)] } {
    return $::sources($start)
  }
  set source ""
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      set source [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input NULL
    foreach pin { A CLK } {
      if { [$inst findITerm $pin] ne "NULL" } {
        set input [$inst findITerm $pin]
        break
      }
    }
    if { $input eq "NULL" } {
      set source [$inst getName]
      break
    }
    set net [$input getNet]
  }
  set ::sources($start) $source
  return $source
}

proc stage_name { stage } {
  lassign $stage kind object
  return [expr { $kind eq "port" ? $object : [$object getName] }]
}

# Each chain from scan_in to scan_out
set report [open $::env(REPORT) w]
puts $report [format "%-6s %7s %8s  %s" chain flops lockups "clock trees"]
set failures {}
set chained [dict create]
set total_flops 0
set total_latches 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set bit [expr { $first_chain + $chain }]
  set scan_in [$block findBTerm "$::env(SCAN_IN)\[$bit\]"]
  if { $scan_in eq "NULL" || [$scan_in getNet] eq "NULL" } {
    lappend failures "chain $chain: no net on $::env(SCAN_IN)\[$bit\]"
    continue
  }
  set net [$scan_in getNet]
  set last "$::env(SCAN_IN)\[$bit\]"
  set flops 0
  set latches 0
  set trees {}
  set failure ""
  while { $failure eq "" } {
    set stages [next_stages $net]
    if { [llength $stages] == 0 } {
      set failure "stops after $last, whose net [$net getName] reaches no scan input or $::env(SCAN_OUT)\[$bit\]"
      break
    }
    if { [llength $stages] > 1 } {
      set failure "branches after $last into [join [lmap stage $stages { stage_name $stage }] {, }]"
      break
    }
    lassign [lindex $stages 0] kind object
    if { $kind eq "port" } {
      if { $object ne "$::env(SCAN_OUT)\[$bit\]" } {
        set failure "reaches $object, not $::env(SCAN_OUT)\[$bit\]"
      }
      break
    }
    set name [$object getName]
    if { [dict exists $chained $name] } {
      set failure "revisits $name, already in chain [dict get $chained $name]"
      break
    }
    dict set chained $name $chain
    set last $name
    if { $kind eq "latch" } {
      incr latches
      set net [[$object findITerm Q] getNet]
      continue
    }
    incr flops
    set tree [clock_source [[$object findITerm CLK] getNet]]
    if { [llength $trees] == 0 || [lindex $trees end] ne $tree } {
      lappend trees $tree
    }
    set net [[$object findITerm QN] getNet]
    if { $net eq "NULL" } {
      set failure "stops at $name, whose scan output is open"
    }
  }
  if { $failure ne "" } {
    lappend failures "chain $chain ($::env(SCAN_IN)\[$bit\]): $failure"
    continue
  }
  puts $report [format "%-6d %7d %8d  %s" $chain $flops $latches [join $trees " "]]
  incr total_flops $flops
  incr total_latches $latches
}

# Every scan flop of the top on a chain
set loose {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]] } {
    lappend loose [$inst getName]
  }
}
if { [llength $loose] > 0 } {
  lappend failures "scan flops on no top chain: [llength $loose], among them [join [lrange $loose 0 4] {, }]"
}

puts $report "Top chains traced from scan_in to scan_out: $total_flops flops, $total_latches lockup latches"
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
close $report
puts "Scan chains: $total_flops flops, $total_latches lockup latches, [llength $failures] failures"
if { [llength $failures] > 0 } {
  exit 1
}
