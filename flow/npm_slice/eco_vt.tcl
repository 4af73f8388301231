# Threshold voltage swaps on the routed slice (5_route.odb, after eco.tcl), written back in place.
# A swap keeps the cell's footprint and pins, so no wire moves and the parasitics stay valid.
# One step of the ECO a session (NPM_ECO_STEP), since each mode is its own constraint set:
#   extract  extract parasitics once (5_4_eco.spef)
#   hold     in one mode (NPM_ECO_MODE): launching registers of hold paths under the margin go one step slower
#   setup    in one mode (NPM_ECO_MODE): data cells of setup paths under the margin go one step faster
#   slew     in one mode (NPM_ECO_MODE): drivers of input pins within the margin of the cells'
#            Liberty slew limit go one step faster
#   check    report the worst slacks in one mode (NPM_ECO_MODE)
# Swaps are chosen on the timing before them. After a swap the timer's incremental update gave
# slacks hundreds of picoseconds off, so the parasitics are read again before the next round.
# The corners are loaded together: the slice has one clock and no generated clock, which is where
# two corners in one session mix latencies.
set step $::env(NPM_ECO_STEP)
set db $::env(RESULTS_DIR)/5_route.odb
set spef $::env(RESULTS_DIR)/5_4_eco.spef
set log $::env(REPORTS_DIR)/5_4_eco_vt.txt

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $db

proc npm_eco_note {text} {
  puts "eco_vt: $text"
  set out [open $::log a]
  puts $out $text
  close $out
}

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $log
  npm_eco_note "parasitics extracted from [file tail $db]"
  exit
}

proc npm_eco_parasitics {} {
  read_spef -corner slow $::spef
  read_spef -corner fast $::spef
}
npm_eco_parasitics

switch $step {
  hold -
  setup -
  slew -
  check { set mode $::env(NPM_ECO_MODE) }
  default { error "eco_vt: unknown step $step" }
}
# the sign-off modes: test pins held by case analysis
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(NPM_FREE_TEST_PINS)
set ::clock_tree_built 1
read_sdc $::env(NPM_SLICE_SDC)
set_propagated_clock [all_clocks]

# the same cell one threshold voltage step faster (1) or slower (0), or "" where there is none
proc npm_vt_twin {master_name faster} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($faster ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc npm_worst {kind} {
  set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format %.1f [get_property $path slack]]
}

proc npm_output_pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

# data-path cells of setup paths under the margin, as a list of {instance master}
proc npm_setup_cells {margin} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $margin] {
    foreach pin [[$path path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
        continue
      }
      dict set cells [$inst getName] $pin
    }
  }
  return $cells
}

set block [ord::get_db_block]
npm_eco_note "$step in mode $mode: setup [npm_worst max] ps, hold [npm_worst min] ps before"

if {$step eq "setup"} {
  set setup_margin 10.0
  set hold_margin 10.0
  set total 0
  for {set round 0} {$round < 3} {incr round} {
    set cells [npm_setup_cells $setup_margin]
    set chosen {}
    dict for {name pin} $cells {
      set inst [$block findInst $name]
      set twin [npm_vt_twin [[$inst getMaster] getName] 1]
      if {$twin eq "" || [npm_output_pin_slack $pin min] < $hold_margin} {
        continue
      }
      lappend chosen $inst $twin
    }
    foreach {inst twin} $chosen {
      npm_eco_note "faster [$inst getName] [[$inst getMaster] getName] -> $twin"
      $inst swapMaster [[ord::get_db] findMaster $twin]
    }
    set count [expr {[llength $chosen] / 2}]
    incr total $count
    npm_eco_note "round $round: [dict size $cells] cells on setup paths under $setup_margin ps, $count faster"
    if {$count == 0} {
      break
    }
    npm_eco_parasitics
    npm_eco_note "round $round: setup [npm_worst max] ps, hold [npm_worst min] ps after"
  }
  npm_eco_note "setup: $total cells one step faster"
}

if {$step eq "hold"} {
  # The scan paths under the margin run from a register's output through hold buffers, which are
  # already of the slowest flavour, so their launching register goes one step slower. Its other
  # paths are functional ones, which the setup step then takes back where needed.
  set hold_margin 5.0
  set chosen [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    set start [get_property $path startpoint]
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm eq "NULL"} {
      npm_eco_note "hold path from [get_full_name $start] has no launching register"
      continue
    }
    set inst [$iterm getInst]
    set twin [npm_vt_twin [[$inst getMaster] getName] 0]
    if {$twin eq "" || [$inst isDoNotTouch]} {
      npm_eco_note "hold path from [$inst getName] [[$inst getMaster] getName]: no slower twin"
      continue
    }
    dict set chosen [$inst getName] $twin
  }
  dict for {name twin} $chosen {
    set inst [$block findInst $name]
    npm_eco_note "slower $name [[$inst getMaster] getName] -> $twin"
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
  npm_eco_parasitics
  npm_eco_note "hold: [dict size $chosen] registers one step slower; setup [npm_worst max] ps, hold [npm_worst min] ps after"
}

if {$step eq "slew"} {
  # The cells' Liberty holds every input to 320 ps of slew at SS, as sign-off does. Run slice-r22's
  # routing left one buffer input in the tracker at 328.6 ps, on a net that a BUFx2 LVT drives to
  # eight loads across the tracker, the descriptor unit and the match ways; one step faster, its
  # driver took it to 295.6 ps.
  set limit 320.0
  set margin 10.0
  set hold_margin 10.0
  set chosen [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit - $margin} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      npm_eco_note "slew [format %.1f $slew] ps at [get_full_name $pin]: no single driving cell pin"
      continue
    }
    set iterm [sta::sta_to_db_pin $driver]
    set inst [$iterm getInst]
    set twin [npm_vt_twin [[$inst getMaster] getName] 1]
    if {$twin eq "" || [$inst isDoNotTouch] || [npm_output_pin_slack $driver min] < $hold_margin} {
      npm_eco_note "slew [format %.1f $slew] ps at [get_full_name $pin]: driver [$inst getName] not swapped"
      continue
    }
    npm_eco_note "slew [format %.1f $slew] ps at [get_full_name $pin], driver [$inst getName]"
    dict set chosen [$inst getName] $twin
  }
  dict for {name twin} $chosen {
    set inst [$block findInst $name]
    npm_eco_note "faster $name [[$inst getMaster] getName] -> $twin"
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
  npm_eco_parasitics
  npm_eco_note "slew: [dict size $chosen] drivers one step faster; setup [npm_worst max] ps, hold [npm_worst min] ps after"
}

if {$step eq "check"} {
  exit
}
write_db $db
