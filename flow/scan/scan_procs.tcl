namespace eval scan {}

proc scan::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc scan::plain {name} {
  return [string map {\\ ""} $name]
}

proc scan::center {inst} {
  return [point [$inst getBBox]]
}

proc scan::point {box} {
  return [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}

proc scan::is_buffer {master} {
  return [regexp {^(BUF|HB[0-9]|CKBUF)} [$master getName]]
}

proc scan::is_inverter {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan::input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A register's clock is named after the port or cell output behind its buffers, inverters and
# clock gates, with a flag for an odd number of inverters.
proc scan::clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[input_iterm $inst] getNet]
    } elseif {[is_inverter $master]} {
      set inverted [expr {!$inverted}]
      set net [[input_iterm $inst] getNet]
    } else {
      return [list [$net getName] $inverted]
    }
  }
  return [list [$net getName] $inverted]
}

proc scan::clock_name {root} {
  lassign $root name inverted
  return [expr {$inverted ? "$name~" : $name}]
}

# Instance paths of the modules that stay out of the chains, from the synthesized netlist. Flat
# databases keep no module names, so the netlist's hierarchy is walked from the top.
proc scan::excluded_paths {netlist top modules} {
  set stream [open $netlist]
  set children [dict create]
  set current ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*module\s+\\?([^\s(;]+)\s*\(} $line -> name]} {
      set current $name
      dict set children $current {}
    } elseif {$current ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type inst]} {
      if {[dict exists $children $type] || [string match *\$* $type] || ![regexp {_ASAP7_} $type]} {
        dict lappend children $current [list $type $inst]
      }
    } elseif {[regexp {^\s*endmodule} $line]} {
      set current ""
    }
  }
  close $stream

  set paths {}
  set pending [list [list $top ""]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item module prefix
    if {![dict exists $children $module]} {
      continue
    }
    foreach child [dict get $children $module] {
      lassign $child type inst
      set path [expr {$prefix eq "" ? $inst : "$prefix/$inst"}]
      if {[lindex [split $type \$] 0] in $modules} {
        lappend paths [list $path [lindex [split $type \$] 0]]
      } else {
        lappend pending [list $type $path]
      }
    }
  }
  return $paths
}

proc scan::excluded_by {name paths} {
  set name [plain $name]
  foreach entry $paths {
    lassign $entry path module
    if {[string first "$path/" $name] == 0 || [string first "$path." $name] == 0} {
      return $module
    }
  }
  return ""
}
