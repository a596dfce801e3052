# Final netlist in two forms: the logic alone, and every cell with its supply connections

read_db $::env(HANDOFF_DB)

# physical-only masters: fill, tap, end caps, antenna diodes and decap
set dropped {}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]
      || [string match *decap* [$master getName]]} {
    dict incr counts [$master getName]
  }
}
dict for {name count} $counts {
  puts "left out of the logic netlist: $count $name"
}

write_verilog -remove_cells [dict keys $counts] $::env(HANDOFF_LOGIC)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL)
