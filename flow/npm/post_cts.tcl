# The slices get their branch and the trees are balanced before timing repair. Port delays count
# from the mean arrival of the built tree, so the constraints are read again first.
set ::clock_tree_built 1
read_sdc $::env(NPM_SDC)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] slice_clock.tcl]
source [file join [file dirname [info script]] clock_corridors.tcl]

# branch buffers into the strips, the central channel and the channels between the slice columns,
# and repeaters on the long branch nets that remain (clock_corridors.tcl)
npm_tree_to_corridors
npm_clock_repeaters 150 $::env(NPM_CLOCK_REPEATER_CELL)
detailed_placement

npm_clock_port_buffer $::env(NPM_PORT_CLOCK_CELL)
set trunk [npm_slice_clock_branch $::env(NPM_SLICE_CLOCK_CELL)]

# divider flop and bypass multiplexer on the port buffer's net, ahead of the tree
set block [ord::get_db_block]
set divider [$block findInst $::npm_divider]
foreach iterm [$divider getITerms] {
  if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    $iterm connect [$block findNet clk]
  }
}
$::npm_bypass_pin connect [$block findNet clk]
npm_lower_branch_sinks
estimate_parasitics -placement
npm_clock_arrivals
npm_collapse_gates 48 $::env(NPM_GATE_CELL)
estimate_parasitics -placement
npm_clock_arrivals
# gated branches first, so that the balance against the slices counts the top's final mean
npm_balance_gates $::env(NPM_TREE_DELAY_CELL)
npm_clock_arrivals
# then every leaf buffer to the latest, which the moves into the strips and channels leave uneven,
# and the gates again to the new mean
npm_balance_leaves $::env(NPM_TREE_DELAY_CELL) \
  [expr {[npm_mean_arrival [npm_slice_clock_pins]] + $::env(NPM_SLICE_INSERTION_PS)}]
npm_clock_arrivals
npm_balance_gates $::env(NPM_TREE_DELAY_CELL)
npm_clock_arrivals
npm_balance_trees $::env(NPM_SLICE_INSERTION_PS) $::env(NPM_TREE_DELAY_CELL) $trunk
npm_balance_divider $::env(NPM_TREE_DELAY_CELL) u_clock/bypass_mux
# clock drivers of port registers to the mean, within a third of the port skew limit, which leaves
# room for global routing's shift (port_clock_tap.tcl)
source [file join [file dirname [info script]] port_clock_tap.tcl]
npm_top_port_clock_balance 15.0 $::env(NPM_TREE_DELAY_CELL)

npm_clock_arrivals
detailed_placement
read_sdc $::env(NPM_SDC)
estimate_parasitics -placement

# with NPM_TOP_REPAIR at 0 the tree is routed as built, without timing repair
# About 20,000 scan and functional paths miss hold within the margin, more than the default
# buffer allowance of 20% of the instances.
if {$::env(NPM_TOP_REPAIR)} {
  repair_timing_helper -max_buffer_percent 40
  # The first call's hold repair stopped with hold at -235.3 ps and -103.8 ns in all on run
  # top-r18's tree. A second call on that database, hold only, took it to -38.3 ps and -178 ps in
  # all with 243 more buffers, and left setup where it was.
  estimate_parasitics -placement
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent 40 -verbose
}
detailed_placement
check_placement -verbose

# The tree builder gives its nets a non-default rule of double width and spacing, the leaf nets
# under the clock gates too. Run top-r30's detailed routing ended its passes 5 to 7 on 39, 30 and 30
# markers; 28 of the 39 were M2 spacing between a register and the leaf net that clocks it. Nets
# that reach registers or clock gates go back to the default rule; branch nets keep theirs.
set leaf_rules 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      $net setNonDefaultRule NULL
      incr leaf_rules
      break
    }
  }
}
puts "leaf clock nets: $leaf_rules non-default rules removed"

# Cells added by insert_buffer and odb have no supply connections until the rules run again.
global_connect
