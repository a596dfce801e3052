# Macro clock pins off clk while the register tree is built

# The tree builder would balance the macros with the registers. They get their own early branch
# after the tree instead (flow/clock_finish.tcl).
set detached 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne "clk"} {
      utl::error FLW 950 "[$inst getName]/$pin is on [[$iterm getNet] getName], not on clk"
    }
    $iterm disconnect
    incr detached
  }
}
utl::report "Clock: $detached macro clock pins held off the register tree"

source [file join [file dirname [info script]] clock_split.tcl]

# Clock gates at the centre of their registers
# The placer leaves a gate near the logic of its enable, and the gate's one weak output then drives the wire
# to its branch's root (0.72 ns with 0.87 ns of slew on the decoder's data gate at the tree stage). After the
# split each gate and twin has its registers on one side, and it moves to their centre, where the tree
# builder roots the branch. The enable takes the long wire instead, and legalization follows the tree.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
      incr sinks
    }
  }
  if {$sinks > 0} {
    $inst setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
    incr gates
  }
}
utl::report "Clock: $gates clock gates moved to the centre of their registers"

# The register tree of clk is our own, and the stock builder makes those of hclk and tck.
source [file join [file dirname [info script]] clock_tree.tcl]
set_cts_config -skip_nets [get_nets clk]
