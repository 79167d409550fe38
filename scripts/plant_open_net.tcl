# ============================================================================
# plant_open_net.tcl : layout copy with one core net's wiring removed
# ============================================================================

read_db $::env(FAULT_IN)

foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [$net getWire] eq "NULL"} continue
  if {[llength [$net getITerms]] < 2} continue
  odb::dbWire_destroy [$net getWire]
  puts "fault: wiring of [$net getName] removed"
  break
}

write_db $::env(FAULT_OUT)
