# The memories go on the register tree first (sram_tap.tcl).
source [file join [file dirname [info script]] sram_tap.tcl]

# Port delays count from the mean arrival of the built tree, so the constraints are read again
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(NPM_SLICE_SDC)
estimate_parasitics -placement
npm_sram_clock_buffers [lindex [get_lib_cells */BUFx12f_ASAP7_75t_SL] 0]
estimate_parasitics -placement

# Long clock leaves: one input FIFO leaf net of 13 registers spanned 47 um, and its far registers
# saw 281 ps of clock slew at sign-off against 60 ps (run slice-r1). On a leaf net, one that drives
# clock pins of registers and memories only, the sinks more than 20 um from the leaf's driver get a
# buffer of their own at their centroid. Nets inside the tree are left alone: a buffer there would
# delay every register below it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set leaf_buffer [lindex [get_lib_cells */BUFx8_ASAP7_75t_L] 0]
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] 1
}
set leaf_nets {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -of_objects $pin]
  dict set leaf_nets [get_full_name $net] $net
}
set leaf_count 0
dict for {name net} $leaf_nets {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set leaf 1
  foreach load $loads {
    if {![dict exists $sink_pins [get_full_name $load]]} {
      set leaf 0
      break
    }
  }
  if {!$leaf} continue
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 20 * $dbu} {
      lappend far $load
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far] < 2} continue
  set location [list [expr {double($sum_x) / [llength $far] / $dbu}] \
    [expr {double($sum_y) / [llength $far] / $dbu}]]
  insert_buffer -buffer_cell $leaf_buffer -load_pins $far -location $location \
    -buffer_name npm_leaf_split_$leaf_count -net_name npm_leaf_split_$leaf_count
  puts "post_cts: $name splits off [llength $far] of [llength $loads] sinks"
  incr leaf_count
}
puts "post_cts: $leaf_count clock leaves split"

source [file join [file dirname [info script]] port_clock_tap.tcl]
npm_port_clock_tap 40.0 [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0] \
  [lindex [get_lib_cells */BUFx12f_ASAP7_75t_SL] 0] clk_regs

# Wire-bound nets on paths within 50 ps of failing get a buffer for each group of 16 loads
# (wire_split.tcl). Timing repair, which reads the same estimates that held them to be short,
# may not take the buffers out again.
source [file join [file dirname [info script]] wire_split.tcl]
estimate_parasitics -placement
npm_wire_split 50.0 16 30.0 16 [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
set split_buffers [get_cells -quiet npm_wire_split_*]
set_dont_touch $split_buffers
estimate_parasitics -placement

repair_timing_helper
unset_dont_touch $split_buffers

# Hold at the scan input lockup latches: repair leaves them, since the latch borrows time (hold
# -91.5 ps at sign-off, run slice-r1). Delay cells go in front of each D pin until hold clears the
# flow's margin; the latch's open half cycle takes the delay in shift. They are kept from later
# setup repair, which would size them up again.
set delay_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
set delay_count 0
foreach latch [get_cells scan_lockup_in_*] {
  set name [get_full_name $latch]
  set data [get_pins $name/D]
  lassign [[sta::sta_to_db_inst $latch] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set k 0} {$k < 8 && [get_property $data slack_min] < $::env(HOLD_SLACK_MARGIN)} {incr k} {
    insert_buffer -buffer_cell $delay_cell -load_pins $data -location $location \
      -buffer_name ${name}_delay_$k -net_name ${name}_delay_$k
    set_dont_touch [get_cells ${name}_delay_$k*]
    incr delay_count
  }
  puts [format "post_cts: %s hold slack %.1f ps" $name [get_property $data slack_min]]
}
puts "post_cts: $delay_count delay cells at the scan input latches"
detailed_placement
check_placement -verbose

# Cells added by insert_buffer and odb have no supply connections until the rules run again.
# global_connect passes over dont_touch cells, which left the 38 delay cells of run slice-r12 on no
# supply net, so their flag is lifted around it.
set held [get_cells -quiet scan_lockup_in_*_delay_*]
unset_dont_touch $held
global_connect
set_dont_touch $held
