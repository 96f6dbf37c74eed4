# Scan lockup ECO on the routed database
# The stitch keeps a chain from ending on a synchronizer's first stage, but a tree
# of a top chain can also end on one, right before the lockup latch to the next
# tree, and the latch then takes that stage's output. Such a stage trades places
# in its chain with the flop before it, so that it feeds the next scan input of its
# own tree, and only the three nets that change are routed again.

set block [ord::get_db_block]
set swaps 0
global_route -start_incremental
foreach latch [$block getInsts] {
  if { ![string match scan_lockup_top_* [$latch getName]] } {
    continue
  }
  set stage_net [[$latch findITerm D] getNet]
  set stage NULL
  foreach iterm [$stage_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set stage [$iterm getInst]
    }
  }
  if { $stage eq "NULL" || ![string match $::env(SCAN_SYNC_FIRST_STAGE) [$stage getName]] } {
    continue
  }

  # The flop before the stage in the chain, through the hold buffers between them,
  # and the net that feeds that flop
  set before_net [[$stage findITerm SI] getNet]
  set net $before_net
  set before NULL
  for { set depth 0 } { $depth < 16 && $before eq "NULL" } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    if { [$driver findITerm SI] ne "NULL" } {
      set before $driver
    } elseif { [regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if { $before eq "NULL" || [string match $::env(SCAN_SYNC_FIRST_STAGE) [$before getName]] } {
    utl::error FLW 40 "No flop to trade places with [$stage getName] before [$latch getName]."
  }
  set feed_net [[$before findITerm SI] getNet]

  # The stage now drives the flop before it straight, so that step gets the hold
  # buffers that the others have.
  [$stage findITerm SI] disconnect
  [$stage findITerm SI] connect $feed_net
  [$before findITerm SI] disconnect
  [$before findITerm SI] connect $stage_net
  [$latch findITerm D] disconnect
  [$latch findITerm D] connect $before_net
  lassign [$before getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  foreach index {0 1} {
    insert_buffer -buffer_cell $::env(TOP_HOLD_ECO_CELL) -load_pins [list "[$before getName]/SI"] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name scan_eco_hold_${swaps}_$index -net_name scan_eco_hold_net_${swaps}_$index
  }
  puts "Scan ECO: [$stage getName] now ahead of [$before getName], before [$latch getName]"
  incr swaps
}
detailed_placement
global_route -end_incremental
puts "Scan ECO: $swaps synchronizer stages moved off a lockup latch"
