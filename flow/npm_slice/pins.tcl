set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]

# Pins sit on every sixth M5 track, so that the top can reach each one from above on M7. Each is one
# M5 width wide (two widths break M5.W.3) and reaches across the edge band (edge_band.tcl), 0.4 um.
set track_offset 0.012
set track_pitch 0.048
set pin_pitch [expr {6 * $track_pitch}]

# port names in bit order, by pattern
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "pin plan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# One group in a row from start_x eastwards, each pin on a track.
proc place_row {names start_x y} {
  upvar pin_pitch pitch track_offset offset track_pitch track
  set x [expr {$offset + round(($start_x - $offset) / $track) * $track}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.4} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# inner edge
# The clock sits at the middle of the inner edge. The record and command groups flank it at fixed
# offsets from the middle, which is the same place on every slice.
place_row [ports clk] $die_middle $die_bottom
set record [ports rec_valid rec_ready rec_data*]
place_row $record [expr {$die_middle - ([llength $record] + 1) * $pin_pitch}] $die_bottom
set command [ports rst_n cmd_valid cmd_ready cmd_data* done clear ready idle]
place_row $command [expr {$die_middle + 2 * $pin_pitch}] $die_bottom

# outer edge
set header [ports hdr_valid hdr_put* hdr_data* hdr_credit]
set configuration [ports cfg_valid cfg_data* cfg_rsp_valid cfg_rsp_data*]
set test [ports bist_en bist_valid bist_we bist_bg bist_addr* bist_clear bist_fail* test_mode scan_en scan_in* scan_out*]
set outer [concat $configuration $header $test]
place_row $outer [expr {$die_middle - [llength $outer] * $pin_pitch / 2.0}] $die_top
