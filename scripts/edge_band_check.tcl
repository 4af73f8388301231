# Edge band check of the slice's abstract: the top routes inside the band along the slice's north
# and south edges (flow/npm_slice/edge_band.tcl), so the band may hold nothing of the slice but its
# pins. Reads the abstract LEF (BAND_LEF) and the band depth in um (BAND_UM), and fails on every
# obstruction inside the band that is not on M5 within a pin's own width.
set path $::env(BAND_LEF)
set depth $::env(BAND_UM)
if {![file exists $path]} {
  puts "EDGE BAND FAIL: missing $path"
  exit 1
}
set stream [open $path]
set lines [split [read $stream] "\n"]
close $stream

set height ""
set pins {}
set obstructions {}
set section ""
set layer ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE { set height [lindex $words 3] }
    PIN { set section pin }
    OBS { set section obs }
    END { if {[llength $words] == 1 && $section eq "obs"} { set section "" } }
    LAYER { set layer [lindex $words 1] }
    RECT {
      set box [lrange $words 1 4]
      if {$section eq "pin" && $layer eq "M5"} {
        lappend pins $box
      } elseif {$section eq "obs"} {
        lappend obstructions [list $layer {*}$box]
      }
    }
  }
}
if {$height eq "" || ![llength $pins]} {
  puts "EDGE BAND FAIL: $path has no size or no M5 pin"
  exit 1
}

set bad {}
foreach obstruction $obstructions {
  lassign $obstruction layer x0 y0 x1 y1
  if {$y0 >= $depth && $y1 <= $height - $depth} {
    continue
  }
  set inside_pin 0
  if {$layer eq "M5"} {
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$x0 >= $px0 && $x1 <= $px1} {
        set inside_pin 1
        break
      }
    }
  }
  if {!$inside_pin} {
    lappend bad $obstruction
  }
}
puts "edge band: [llength $pins] M5 pin shapes, [llength $obstructions] obstructions, [llength $bad] inside the ${depth} um band"
foreach obstruction [lrange $bad 0 9] {
  puts "edge band: $obstruction"
}
if {[llength $bad]} {
  puts "EDGE BAND FAIL: [llength $bad] obstructions of the slice inside its edge band"
  exit 1
}
puts "EDGE BAND PASS"
