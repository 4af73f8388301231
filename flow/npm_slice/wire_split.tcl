# Wire-bound nets on near-critical paths. In run slice-r19 one BUFx24 drove the command register's
# load enable to 68 loads over 70 um: the routed wire took 86 ps and left 258 ps of slew at the
# far loads, and the 41 paths from cmd_ready through it missed setup by 43 ps at sign-off, while
# placement and global-routing estimates had them within 18 ps. Timing repair does not split such
# a net, since its slew is within the limit.
#
# npm_wire_split takes the worst setup paths with less than `margin` ps of slack. On each, a net
# with at least `min_fanout` loads whose wire delay to the path's load exceeds `wire_ps` is split:
# its loads' cells are cut in halves along the longer side of their box until each group has at
# most `group` cells, and each group gets a buffer at its centroid.

# npm_split_group: groups of cells cut in halves along the longer side of their box
source [file join [file dirname [info script]] port_clock_tap.tcl]

proc npm_wire_split {margin min_fanout wire_ps group buffer_cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 \
    -endpoint_path_count 1 -sort_by_slack]
  set split {}
  set count 0
  # the paths' pins, from each endpoint back to its startpoint, taken before any query that
  # updates timing: that frees the paths
  set path_pins [lmap path_end $paths {[$path_end path] pins}]
  foreach pins $path_pins {
    set slack [get_property [lindex $pins 0] slack_max]
    for {set k 0} {$k < [llength $pins] - 1} {incr k} {
      set pin [lindex $pins $k]
      set driver [lindex $pins [expr {$k + 1}]]
      if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} {
        continue
      }
      set wire [expr {max([get_property $pin arrival_max_rise] - [get_property $driver arrival_max_rise],
        [get_property $pin arrival_max_fall] - [get_property $driver arrival_max_fall])}]
      set name [get_full_name [get_nets -of_objects $pin]]
      if {[dict exists $split $name] || $wire <= $wire_ps} {
        continue
      }
      set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
      if {[llength $loads] < $min_fanout} {
        continue
      }
      dict set split $name [list $wire $slack]
    }
  }
  # The paths are read in full before the first buffer changes the netlist.
  dict for {name figures} $split {
    lassign $figures wire slack
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    set by_cell [dict create]
    foreach load $loads {
      dict lappend by_cell [[sta::sta_to_db_inst [get_cells -of_objects $load]] getName] $load
    }
    set groups {}
    foreach cells [npm_split_group [dict keys $by_cell] $group] {
      lappend groups [concat {*}[lmap cell $cells {dict get $by_cell $cell}]]
    }
    foreach part $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach load $part {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $part] / $dbu}] \
        [expr {$sum_y / [llength $part] / $dbu}]]
      insert_buffer -buffer_cell $buffer_cell -load_pins $part -location $location \
        -buffer_name npm_wire_split_$count -net_name npm_wire_split_$count
      incr count
    }
    puts [format "wire_split: %s, %d loads, %.1f ps of wire, %d groups, path slack %.1f ps" \
      $name [llength $loads] $wire [llength $groups] $slack]
  }
  puts "wire_split: [dict size $split] nets split with $count buffers"
  return $count
}
