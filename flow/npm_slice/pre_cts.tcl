# The memories' clock pins leave the clock net before the tree is built, so that the tree builder
# does not give them a macro tree of their own. The clock tree hook hangs them on the register
# tree, a few buffers ahead of the registers that feed them (specification, clock tree).
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set detached 0
foreach inst [$block getInsts] {
  if {![regexp {^fake(ram|regfile)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      $iterm disconnect
      incr detached
    }
  }
}
if {$detached == 0} {
  error "pre_cts: no memory clock pin on net clk"
}
puts "pre_cts: $detached memory clock pins taken off clk"

# Gates of more than 48 registers are split by placement. With one gate each, the input FIFO's
# entries (133 registers) kept their port registers up to 67.3 ps from the tree's mean, below a
# gate that the port registers cannot move above (slice-r14 scratch tree: 38.4 ps split).
source [file join [file dirname [info script]] .. clock_gate_split.tcl]
npm_split_clock_gates 48
