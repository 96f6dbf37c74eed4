# frm_slice clock trees: the core family to one latency, ring_clk on its own

# Barred cells
# The stock step bars them only after this hook, and the tree builder sizes the
# clock gates too.
set_dont_use $::env(DONT_USE_CELLS)

# Trees
# RVT buffers alone, so that every tree and the balance chains below scale alike
# from the slow to the fast corner. The skew bound keeps the tree builder and the
# later repairs from spending skew on data paths, which would move the crossings
# between core_clk and the divided clocks apart.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_R \
  -no_inverters -max_skew 15 -apply_ndr half
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/frm_slice/clock_latency.tcl

# Balance of the core family
# core_clk, div2_clk and div4_clk cross at every gearbox, FIFO and checker
# register pair, so the faster trees get buffers after their port until their
# mean latency is the slowest one's. Each buffer takes the size that comes
# nearest without passing it, since a late divided tree adds to the lag that
# the divided clocks already have at the crossings. The buffers are kept out of
# later repairs once all are in.
set core_family {core_clk div2_clk div4_clk}
set balance_cells {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set balance_tolerance 3.0
report_tree_latencies built [concat $core_family ring_clk]

set target 0.0
foreach clock $core_family {
  set target [expr { max($target, [tree_latency $clock]) }]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_buffers {}
foreach clock $core_family {
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  while { $target - [tree_latency $clock] > $balance_tolerance } {
    set before [tree_latency $clock]
    set buffer [insert_buffer -buffer_cell [lindex $balance_cells 0] -net [$port getNet] -location $location \
      -buffer_name ${clock}_balance -net_name ${clock}_balance]

    # The size that comes nearest without passing the target, if any
    set best_cell ""
    set best_error [expr { $target - $before }]
    foreach cell $balance_cells {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set latency [tree_latency $clock]
      if { $latency - $target <= $balance_tolerance && abs($target - $latency) < $best_error } {
        set best_cell $cell
        set best_error [expr { abs($target - $latency) }]
      }
    }

    # Every size passes the target: the buffer comes out again.
    if { $best_cell eq "" } {
      set inst [$block findInst [get_name $buffer]]
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      foreach iterm [$output_net getITerms] {
        $iterm disconnect
        $iterm connect $input_net
      }
      odb::dbNet_destroy $output_net
      estimate_parasitics -placement
      break
    }
    replace_cell $buffer $best_cell
    lappend balance_buffers $buffer
    estimate_parasitics -placement
  }

  # The rest, smaller than a buffer, comes from a weaker root buffer of the tree:
  # the cell that the port, or the balance chain behind it, drives alone.
  set net [$port getNet]
  set root ""
  while { [llength [$net getITerms]] == 1 } {
    set root [[lindex [$net getITerms] 0] getInst]
    if { [lsearch -exact [lmap buffer $balance_buffers { get_name $buffer }] [$root getName]] < 0 } {
      break
    }
    set net [[$root findITerm Y] getNet]
    set root ""
  }
  if { $root ne "" && $target - [tree_latency $clock] > $balance_tolerance } {
    set root_buffer [get_cells [$root getName]]
    set best_cell [[$root getMaster] getName]
    set best_error [expr { $target - [tree_latency $clock] }]
    foreach cell [lreverse $clock_buffers] {
      replace_cell $root_buffer $cell
      estimate_parasitics -placement
      set latency [tree_latency $clock]
      if { $latency - $target <= $balance_tolerance && abs($target - $latency) < $best_error } {
        set best_cell $cell
        set best_error [expr { abs($target - $latency) }]
      }
    }
    replace_cell $root_buffer $best_cell
    estimate_parasitics -placement
    lappend balance_buffers $root_buffer
  }
}
set_dont_touch $balance_buffers
report_tree_latencies balanced [concat $core_family ring_clk]
