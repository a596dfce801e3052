# Output port cells held at their pins

# buffer_ports gives each output a buffer before global placement, and the placer pulls it towards the
# register that feeds it. In the b32b6a3 build the buffers of jtag_tdo and jtag_tdo_en stood 438 um from
# their pins, above the macro u_llr_b3, and the timing model, which takes a port's wire as a lumped load,
# was 12 ps off flat timing on those outputs at fast. Each output's buffer goes beside its pin instead, by
# the rule of the input cells (pin_site in flow/port_inputs.tcl, sourced first), and repair leaves the port
# net alone. The cell itself stays open to repair, which stops with RSZ-3006 when it would buffer a long net
# in front of a do-not-touch load, and it stays movable, so that a resized cell can be legalized. Only
# detailed placement moves it after this, by a few sites.
set block [ord::get_db_block]
set output_master [[ord::get_db] findMaster sg13g2_buf_4]

set held 0
set added 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}]
  if {[llength $drivers] != 1} {
    utl::error FLW 950 "output port [$port getName] has [llength $drivers] drivers, not one."
  }
  set cell [[lindex $drivers 0] getInst]

  # the port's net holds only a buffer and the pin; any other driver gets a new buffer in front of the pin
  if {[llength [$net getITerms]] != 1 || ![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
    set cell [odb::dbInst_create $block $output_master "port_output_$added"]
    set driven [odb::dbNet_create $block "port_output_$added"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $driven
    }
    [$cell findITerm A] connect $driven
    [$cell findITerm X] connect $net
    incr added
  }
  $cell setLocation {*}[pin_site $port [$cell getMaster]]
  $cell setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr held
}
utl::report "Ports: $held outputs driven by a cell of their own at the pin, $added of them new"
