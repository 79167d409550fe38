# ============================================================================
# plant_clock_fault.tcl : layout copy with one flop left unclocked
# ============================================================================

read_db $::env(FAULT_IN)

foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  [$inst findITerm CLK] disconnect
  puts "fault: [$inst getName]/CLK disconnected"
  break
}

write_db $::env(FAULT_OUT)
