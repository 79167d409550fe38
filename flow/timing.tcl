# ============================================================================
# timing.tcl : timing modes, clock arrivals and slack reports
# ============================================================================

# Ports by the clock that times them
array set clock_ports {
  clk_if  {in_data[*] in_sor in_eob in_valid out_ready in_ready out_data[*] out_last out_valid}
  pclk    {paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr}
}

set sram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

# ---- clock arrival -----------------------------------------------------------

# Rising-edge arrival at a clock pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 5 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "timing: no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc arrival_spread {pins corner} {
  set times [lmap pin $pins { clock_arrival $pin $corner }]
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Clock pins of the registers that a port launches into or captures from
proc port_registers {clock} {
  set ports  [get_ports $::clock_ports($clock)]
  set found  {}
  foreach pin [get_fanout -from [get_ports $ports -filter "direction == input"] -endpoints_only] {
    if {[get_name $pin] ne "D"} continue
    lappend found {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
  }
  foreach pin [get_fanin -to [get_ports $ports -filter "direction == output"] -startpoints_only] {
    if {[get_property $pin is_port]} continue
    lappend found {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
  }
  lsort -unique $found
}

# ---- SRAM pin registers ------------------------------------------------------

# Pass-through cells that repair puts between a register and a pin
proc passes_through {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# Registers that drive an SRAM's inputs or take its outputs, through
# buffers, grouped by the net on their clock pin or, behind a clock gate,
# by the net above the gate
proc sram_pin_registers {sram} {
  set found {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    if {[[$iterm getMTerm] getName] in $::sram_clock_pins} continue
    if {[$iterm isInputSignal]} {
      set queue [list $net]
      while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} continue
          set inst [$other getInst]
          if {[passes_through $inst]} {
            lappend queue [[$inst findITerm A] getNet]
          } elseif {[$inst findITerm CLK] ne "NULL"} {
            dict lappend found [[ungated_net [[$inst findITerm CLK] getNet]] getName] $inst
          }
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      set queue [list $net]
      while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach other [$net getITerms] {
          if {![$other isInputSignal]} continue
          set inst [$other getInst]
          if {[passes_through $inst]} {
            foreach term [$inst getITerms] {
              if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
            }
          } elseif {[$inst findITerm CLK] ne "NULL" && [[$other getMTerm] getName] eq "D"} {
            dict lappend found [[ungated_net [[$inst findITerm CLK] getNet]] getName] $inst
          }
        }
      }
    }
  }
  dict map {net insts} $found { lsort -unique $insts }
}

# ---- stage figures -----------------------------------------------------------

# Scenes of the session by mode and corner
set mode_scenes {func {slow slow fast fast} shift {slow shift_slow fast shift_fast} bist {slow bist_slow fast bist_fast}}

proc report_stage_timing {stage} {
  set known [lmap scene [get_scenes] { get_name $scene }]
  dict for {mode corners} $::mode_scenes {
    dict for {corner scene} $corners {
      if {$scene ni $known} continue
      puts [format "%s: %-5s %-4s setup %7.3f ns (TNS %8.3f), hold %7.3f ns (TNS %8.3f)" $stage $mode $corner \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
}

# ---- modes -------------------------------------------------------------------

# The functional constraints time the corners of the session. The shift and
# BIST modes get scenes of their own at the slow and fast corners.
proc read_modes {} {
  set ::clock_tree_built 1
  set_mode func
  read_constraints $::env(SDC_FUNC)
  set folder [file dirname $::env(SDC_FUNC)]
  foreach mode {shift bist} {
    read_sdc -mode $mode $folder/$mode.sdc
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $::corner_liberty($corner)
    }
  }
}

# ---- clock figures -------------------------------------------------------------

proc pin_clocks {pin} {
  lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]
}

# Lead of each SRAM's clock pins over its pin registers on the same clock
proc report_sram_leads {stage} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    regexp {([^.]+)\.g_macro} [$inst getName] -> label
    set registers [concat {*}[dict values [sram_pin_registers $inst]]]
    set by_clock {}
    foreach register $registers {
      set pin [get_pins [$register getName]/CLK]
      foreach clock [pin_clocks $pin] { dict lappend by_clock $clock $pin }
    }
    foreach name $::sram_clock_pins {
      set pin [get_pins [$inst getName]/$name]
      foreach clock [pin_clocks $pin] { dict lappend sram_pins $clock $pin }
    }
    dict for {clock pins} $sram_pins {
      set registers_at [lindex [arrival_spread [dict get $by_clock $clock] slow] 0]
      lassign [arrival_spread $pins slow] sram_at
      puts [format "%s: %-10s %-8s clock pins lead their %3d pin registers by %.3f ns at the slow corner" \
        $stage $label $clock [llength [dict get $by_clock $clock]] [expr {$registers_at - $sram_at}]]
    }
    unset sram_pins
  }
}

# Insertion and spread of the registers on port paths, against the mean
proc report_port_clocks {stage} {
  foreach clock {clk_if pclk} {
    set pins [port_registers $clock]
    foreach corner {slow fast} {
      lassign [arrival_spread $pins $corner] mean low high
      puts [format "%s: %-6s %-4s %3d port registers, insertion %.3f to %.3f ns, mean %.3f, widest %.3f ns off it" \
        $stage $clock $corner [llength $pins] $low $high $mean [expr {max($high - $mean, $mean - $low)}]]
    }
  }
}

# ---- legalization of changed cells ---------------------------------------------

# Only the given cells move: every other placed cell is locked while the
# legalizer runs
proc legalize_only {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ---- clock slew ------------------------------------------------------------------

# Worst clock slew at the registers' clock pins at the typical corner, where
# the specification limits it to 150 ps, and how many pins exceed that
proc report_clock_slews {stage} {
  set worst 0.0
  set worst_pin ""
  set over  0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    with_output_to_variable text { report_slews -scene typ -digits 4 $pin }
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      error "timing: no slew read at [get_full_name $pin]: $text"
    }
    set slew [expr {max($rise, $fall)}]
    incr count
    if {$slew > 0.15} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%s: clock slew at typ, worst %.4f ns of %d register clock pins at %s, %d over 0.15 ns" \
    $stage $worst $count $worst_pin $over]
}
