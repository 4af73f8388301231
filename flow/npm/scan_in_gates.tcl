# Each slice scan input behind an AND with the scan enable, after the stitch. The RTL ties the
# slices' scan inputs low; the stitch drives them from the top's chains and from the slice before,
# whose registers switch with the core's data. Gated, a slice's scan inputs are low unless scan_en
# is high, as the RTL has them in the functional, capture and BIST modes, and the chains shift
# through the gates as before.
namespace eval scan_in_gates {}

proc scan_in_gates::run {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "scan input gates: AND2x2_ASAP7_75t_R is not in the libraries"
  }
  # the enable net that the stitch put on the scan flops, from its chain description
  set enable_net NULL
  set stream [open $::env(SCAN_CHAIN_FILE) r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^scan_enable (\S+)$} $line -> name]} {
      set enable_net [$block findNet $name]
    }
  }
  close $stream
  if {$enable_net eq "NULL"} {
    error "scan input gates: no scan enable net in $::env(SCAN_CHAIN_FILE)"
  }
  set gates 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [scan::driver $net] eq "NULL"} {
        error "scan input gates: [$inst getName]/$pin is not driven; run after the stitch"
      }
      set name scan_in_gate_[$inst getName]_$index
      set gate [odb::dbInst_create $block $master $name]
      lassign [$iterm getAvgXY] ok x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      set gated [odb::dbNet_create $block ${name}_y]
      $iterm disconnect
      $iterm connect $gated
      [$gate findITerm A] connect $net
      [$gate findITerm B] connect $enable_net
      [$gate findITerm Y] connect $gated
      incr gates
    }
  }
  if {$gates == 0} {
    error "scan input gates: no slice scan input found"
  }
  puts "scan input gates: $gates slice scan inputs gated by [$enable_net getName]"
}

scan_in_gates::run
