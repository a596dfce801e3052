# Scan flops in place of every flop but the TAP's tck flops

source [file join [file dirname [info script]] clock_source.tcl]

# The TAP's tck flops stay out of the chains, so they are held by dont_touch while the rest are swapped.
# Its core side (reset, BIST responder, status sender) runs on clk and is scanned like the core.
set block [ord::get_db_block]
set tap_cells {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match u_tap.* [$inst getName]]} {
    continue
  }
  if {[clock_source $clock_pin] eq "tck"} {
    $inst setDoNotTouch 1
    lappend tap_cells $inst
  }
}

scan_replace

foreach inst $tap_cells {
  $inst setDoNotTouch 0
}

# Every scan flop shifts on the effective scan enable, which test_control already forms for the clock gates.
# Until the chains are stitched after global placement, each scan input holds its own flop's output.
set scan_enable [$block findNet cg_test_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 930 "No net cg_test_en for the scan enable"
}
set swapped 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL"} {
    [$inst findITerm SCD] connect $output
  }
  incr swapped
}
utl::report "Scan: $swapped scan flops, [llength $tap_cells] TAP flops on tck left as they are"
