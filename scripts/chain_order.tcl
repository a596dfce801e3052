# Scan chain order for the hand-off, read from the stitched database

source flow/clock_source.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set out [open $::env(CHAIN_FILE) w]
puts $out "chain\tposition\tflop\tclock\tlockup"

for {set chain 0} {$chain < 8} {incr chain} {

  # back from scan_out to scan_in
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set order {}
  set lockup "-"
  set seen [dict create]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [dict exists $seen [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend order [list [$inst getName] [clock_source [$inst findITerm CLK]] $lockup]
      set lockup "-"
      set net [[$inst findITerm SCD] getNet]
      continue
    }
    if {[string match sg13g2_dllrq* $master]} {
      set lockup [$inst getName]
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A D}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }

  # The lockup column names the latch right after a flop, where the chain changes clock.
  set position 0
  foreach entry [lreverse $order] {
    lassign $entry flop clock latch
    puts $out "$chain\t$position\t$flop\t$clock\t$latch"
    incr position
  }
  puts "chain $chain: $position flops"
}
close $out
