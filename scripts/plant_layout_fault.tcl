# ============================================================================
# plant_layout_fault.tcl : deliberately broken power-grid database
# ============================================================================

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

switch $::env(FAULT) {
  supply {
    # first standard cell loses its VDD connection
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE"} {
        set iterm [$inst findITerm VDD]
        $iterm disconnect
        puts "fault: [$inst getName]/VDD disconnected"
        break
      }
    }
  }
  macro {
    # one SRAM left unfixed and half outside the core
    set inst [$block findInst u_core.u_weight0.g_macro.u_macro]
    set core [$block getCoreArea]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$core xMin] - 100000}] [[$inst getBBox] yMin]
    puts "fault: [$inst getName] moved out of the core"
  }
  default {
    error "fault: unknown kind $::env(FAULT)"
  }
}

write_db $::env(FAULT_OUT)
