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
