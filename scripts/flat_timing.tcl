# Flat timing of the whole block: the top's and the slices' routed netlists, each with its own
# extracted parasitics, in one mode (FLAT_MODE) at one corner (FLAT_CORNER: slow, fast or
# typical). It reports setup and hold slack and the clock insertion delay and skew at every flop,
# latch and memory clock pin, against the specification's limits, and ends on one verdict line.
# FLAT_TOP and FLAT_SLICE name the sign-off output folders of the two levels.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_out $::env(FLAT_TOP)
set slice_out $::env(FLAT_SLICE)
set root [file normalize [file join [file dirname [info script]] ..]]
set failures {}

proc need_file {path} {
  if {![file exists $path]} {
    puts "FLAT TIMING FAIL: missing $path"
    exit 1
  }
  return $path
}

# libraries
set tag [dict get {slow SS fast FF typical TT} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
# the releases that the flow reads: the kit holds a second, later SIMPLE_RVT_FF
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach flavor {LVT RVT SLVT} {
    lappend libraries {*}[glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_${release}.lib*]
  }
}
foreach memory {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64} {
  lappend libraries [need_file $library_dir/$memory.lib]
}
if {[llength $libraries] != 18} {
  puts "FLAT TIMING FAIL: [expr {[llength $libraries] - 3}] cell libraries found for $tag, 15 expected"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}

# netlists and parasitics
read_verilog [need_file $slice_out/layout/final.v]
read_verilog [need_file $top_out/layout/final.v]
link_design npm
set slices [get_cells -filter "ref_name == npm_slice" *]
if {[llength $slices] != 8} {
  puts "FLAT TIMING FAIL: [llength $slices] slice instances, 8 expected"
  exit 1
}
read_spef [need_file $top_out/parasitics/$tag.spef]
foreach slice $slices {
  read_spef -path [get_full_name $slice] [need_file $slice_out/parasitics/$tag.spef]
}

# constraints of the top in this mode, with the built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $root/sdc/npm.sdc

puts "flat timing: mode $mode, corner $corner"
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
# worst slack of each kind over all path groups, with its endpoint; the properties are in ps
proc worst_path {kind} {
  set worst ""
  set endpoint "none"
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $endpoint]
}
foreach {kind name} {max setup min hold} {
  lassign [worst_path $kind] slack endpoint
  if {$slack eq ""} {
    puts "flat timing: no $name path found"
    lappend failures "no $name path"
  } elseif {abs($slack) > 1e6} {
    # a slack beyond a microsecond is no path delay: an unclocked or unbounded check
    puts "flat timing: worst $name slack unbounded ($slack ps) at $endpoint"
    lappend failures "$name unbounded at $endpoint"
  } else {
    puts [format "flat timing: worst %s slack %.1f ps at %s" $name $slack $endpoint]
    if {$slack < 0} {
      lappend failures [format "%s %.1f ps" $name $slack]
    }
  }
}

# Insertion delay at every clock pin of a flop, a latch or a memory: at most 595 ps from the clock
# port, or 714 ps behind the control clock divider, with at most 100 ps of skew in each clock.
set limits {clk 595.0 ctl_clk 714.0}
foreach clock [dict keys $limits] {
  set arrivals($clock) {}
}
# The registers that make a generated clock (the control clock divider, clocked from the port
# ahead of the tree by design) are reported apart and left out of the insertion and skew figures.
set generators {}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
# The clock sources: those of the generated clocks, and the control clock pin that the
# constraints name, which carries clk itself in shift and capture.
set sources {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    lappend sources [list [get_property $clock sources] [get_name $clock]]
  }
}
if {[info exists control_clock_pin]} {
  lappend sources [list $control_clock_pin ctl_clk]
}
foreach source $sources {
  lassign $source pins clock_name
  # registers in the combinational fanin of the source pins
  set seen [dict create]
  while {[llength $pins]} {
    set next {}
    foreach pin $pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell] || [dict exists $seen [get_full_name $cell]]} {
        continue
      }
      dict set seen [get_full_name $cell] 1
      if {[dict exists $registers [get_full_name $cell]]} {
        dict set generators [get_full_name $cell] $clock_name
        continue
      }
      foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {[llength $net]} {
          lappend next {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
        }
      }
    }
    set pins $next
  }
}
dict for {cell clock} $generators {
  puts "flat timing: $cell makes $clock and is left out of the insertion and skew figures"
}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $generators [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks] != 1 || ![dict exists $limits [lindex $clocks 0]]} {
    continue
  }
  lappend arrivals([lindex $clocks 0]) [list $arrival [get_full_name $pin]]
}
set counted 0
dict for {clock limit} $limits {
  if {![llength $arrivals($clock)]} {
    continue
  }
  set sorted [lsort -real -index 0 $arrivals($clock)]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  incr counted [llength $sorted]
  puts [format "flat timing: %s at %d clock pins, insertion %.1f to %.1f ps (limit %.0f), skew %.1f ps (limit 100)" \
      $clock [llength $sorted] $earliest $latest $limit $skew]
  puts "flat timing: $clock earliest at $earliest_pin, latest at $latest_pin"
  if {$latest > $limit} {
    lappend failures [format "%s insertion %.1f ps" $clock $latest]
  }
  if {$skew > 100.0} {
    lappend failures [format "%s skew %.1f ps" $clock $skew]
  }
}
if {$counted == 0} {
  lappend failures "no timed clock pin"
}

if {[llength $failures]} {
  puts "FLAT TIMING FAIL: mode $mode, corner $corner: [join $failures {, }]"
} else {
  puts "FLAT TIMING PASS: mode $mode, corner $corner"
}
