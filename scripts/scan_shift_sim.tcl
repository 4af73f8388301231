#!/usr/bin/env tclsh

set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

# arguments
set options [dict create --simulator icarus --work [file join $root build scan] --netlist {}]
foreach {name value} $argv {
  if {$name ni {--top --chains --netlist --work --simulator}} {
    fail "unknown argument $name"
  }
  if {$name eq "--netlist"} {
    dict lappend options --netlist [file normalize $value]
  } else {
    dict set options $name $value
  }
}
foreach name {--top --chains} {
  if {![dict exists $options $name]} {
    fail "$name is required"
  }
}
set top [dict get $options --top]
set simulator [dict get $options --simulator]
set netlists [dict get $options --netlist]
set work [file normalize [dict get $options --work]]
set run [file join $work ${top}_shift]
file mkdir $run [file join $work cells]
foreach file [concat [list [dict get $options --chains]] $netlists] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
if {![llength $netlists]} {
  fail "no netlist given"
}

# cell models from the kit's Liberty
source [file join $root flow scan kit_models.tcl]
if {[catch {kit_cells [file join $work cells]} cells]} {
  fail $cells
}

# netlists: the modules they define and the cells they use
set defined {}
set used {}
foreach file [concat [list $cells] $netlists [glob [file join $root models *.v]]] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {- name} [regexp -all -inline -line {^\s*module\s+\\?([^\s(;#]+)} $text] {
    dict set defined $name $file
  }
  if {$file in $netlists} {
    foreach {- type} [regexp -all -inline -line {^\s+([A-Za-z_][\w$]*)\s+\\?\S+\s*\(} $text] {
      if {$type ni {always assign initial if for wire reg logic input output}} {
        dict set used $type 1
      }
    }
  }
}

set gates [file join $work cells clock_gates.v]
clock_gates $gates [lsort [dict keys $used]]
foreach type [dict keys $used] {
  if {[regexp {^ICGx} $type]} {
    dict set defined $type $gates
  }
}

# cells without function: taps, fillers and decaps
set stream [open $gates a]
foreach type [lsort [dict keys $used]] {
  if {[dict exists $defined $type]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP|FILL)} $type]} {
    puts $stream "module $type;\nendmodule\n"
  } else {
    close $stream
    fail "no model for $type"
  }
}
close $stream
if {![dict exists $defined $top]} {
  fail "no module $top in the netlists"
}

# chain lengths and polarity from the description
set stream [open [dict get $options --chains]]
set chain_lines {}
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) length (\d+) segment \d+ inverting ([01]) } $line -> i length inverting]} {
    dict set chain_lines $i "$length $inverting"
  }
}
close $stream
if {[dict size $chain_lines] != 16} {
  fail "[dict size $chain_lines] chains described, 16 expected"
}
set stream [open [file join $run chains.txt] w]
for {set i 0} {$i < 16} {incr i} {
  puts $stream [dict get $chain_lines $i]
}
close $stream

# The design is held in shift mode: test mode and scan enable high, the TAP in reset, the other
# resets released and every other input low.
set stream [open [dict get $defined $top]]
set text [read $stream]
close $stream
set start [string first "module $top " $text]
if {$start < 0} {
  set start [string first "module $top(" $text]
}
set body [string range $text $start [string first endmodule $text $start]]
set connections {}
foreach {- direction name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[[^\]]+\]\s*)?\\?([^\s;]+)\s*;} $body] {
  switch -glob -- $direction,$name {
    input,clk { set value clk }
    input,scan_in { set value scan_in }
    input,scan_en - input,test_mode { set value "'1" }
    input,trst_n { set value "'0" }
    input,*rst_n { set value "'1" }
    input,* { set value "'0" }
    output,scan_out { set value scan_out }
    default { set value "" }
  }
  lappend connections "    .$name ($value)"
}
if {![string match "*.scan_out (scan_out)*" $connections] || ![string match "*.scan_in (scan_in)*" $connections]} {
  fail "$top has no scan_in or scan_out port"
}
set stream [open [file join $run scan_shift_dut.svh] w]
puts $stream "  $top dut (\n[join $connections ",\n"]\n  );"
close $stream

# build and run
set sources [concat [list [file join $root scripts scan_shift_sim.sv]] $netlists \
    [list $cells $gates] [glob [file join $root models *.v]]]
set log [file join $run simulation.log]
switch $simulator {
  icarus {
    set build [list iverilog -g2012 -o [file join $run shift.vvp] -I $run -s scan_shift_sim {*}$sources]
    set simulate [list vvp -n [file join $run shift.vvp] +chains=[file join $run chains.txt]]
  }
  verilator {
    # Each partition netlist is built once as a hierarchical block, not once for each instance.
    set control [file join $run blocks.vlt]
    set stream [open $control w]
    puts $stream "`verilator_config"
    foreach netlist [lrange $netlists 1 end] {
      dict for {name file} $defined {
        if {$file eq $netlist} {
          puts $stream "hier_block -module \"$name\""
        }
      }
    }
    close $stream
    set build [list verilator --binary --timing --hierarchical --threads 1 -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --Mdir [file join $run obj] -I$run --top-module scan_shift_sim -o shift $control {*}$sources]
    set simulate [list [file join $run obj shift] +chains=[file join $run chains.txt]]
  }
  default {
    fail "unknown simulator $simulator"
  }
}
if {[catch {exec {*}$build >& [file join $run build.log]}]} {
  fail "the $simulator build failed, see [file join $run build.log]"
}
catch {exec {*}$simulate >& $log}
set stream [open $log]
set output [read $stream]
close $stream
puts -nonewline $output
if {![regexp -line {^SCAN SHIFT PASS} $output] || [regexp -line {^SCAN SHIFT FAIL} $output]} {
  fail "see $log"
}
exit 0
