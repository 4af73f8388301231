# kit cell models from the typical Liberty
proc kit_cells {directory} {
  set liberty_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
  if {[info exists ::env(PLATFORM_DIR)]} {
    set liberty_dir [file join $::env(PLATFORM_DIR) lib NLDM]
  }
  set libraries {}
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain [file join $liberty_dir asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib*]]
      if {[llength $found] != 1} {
        error "no single Liberty file for $group $flavor in $liberty_dir"
      }
      lappend libraries [lindex $found 0]
    }
  }
  file mkdir $directory
  set cells [file join $directory asap7_cells.v]
  set script [join [lmap library $libraries {format "read_liberty -ignore_miss_func %s" $library}] "; "]
  if {[catch {exec yosys -q -p "$script; write_verilog -noattr $cells" 2>@1} message]} {
    error "yosys could not write the cell models: $message"
  }
  return $cells
}

# The Liberty reader leaves the clock gates out, so they get this model: the enable latch is open
# while the clock is low, and the test enable holds it open.
proc clock_gates {file types} {
  set stream [open $file w]
  foreach type $types {
    if {[regexp {^ICGx\w+_ASAP7_75t_\w+$} $type]} {
      puts $stream "module $type (input CLK, input ENA, input SE, output GCLK);"
      puts $stream "  reg enable;"
      puts $stream "  always @* if (!CLK) enable = ENA | SE;"
      puts $stream "  assign GCLK = CLK & enable;"
      puts $stream "endmodule\n"
    }
  }
  close $stream
}
