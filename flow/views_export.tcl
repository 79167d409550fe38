# ============================================================================
# views_export.tcl : netlists, abstract, parasitics and constraints
# ============================================================================

set flow_dir  [file dirname [info script]]
set views_dir $::env(VIEWS_DIR)
source $flow_dir/config.tcl
read_db $::env(LAYOUT_DIR)/final.odb
source $flow_dir/setup.tcl

set block [ord::get_db_block]
puts "views: [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
  [llength [$block getBTerms]] ports in [$block getName]"

# ============================================================================
# Netlists
# ============================================================================

# The bond pads are metal alone and join their pad cell's net in the GDS, so
# both netlists leave them out. The simulation netlist also drops every cell
# without a function: core decap, fill and antenna diodes, I/O fillers and
# corners.
set io_fillers [lmap master [[[ord::get_db] findLib sg13g2_io] getMasters] {
  set name [$master getName]
  if {![string match {sg13g2_Filler*} $name] && $name ne "sg13g2_Corner"} continue
  set name
}]
set physical_only [list $bondpad_master {*}$decap_cells {*}$fill_cells sg13g2_antennanp {*}$io_fillers]

write_verilog -include_pwr_gnd -remove_cells [list $bondpad_master] $views_dir/aubisque_lvs.v
write_verilog -remove_cells $physical_only $views_dir/aubisque.v

# The read-backs time a third netlist, which keeps every cell that the
# parasitics name: antenna diodes, whose pins load their nets, and the bond
# pads at the ports.
write_verilog -remove_cells [list {*}$decap_cells {*}$fill_cells {*}$io_fillers] $::env(WORK_DIR)/aubisque_timing.v

# ============================================================================
# Abstract
# ============================================================================

write_abstract_lef $views_dir/aubisque.lef

# ============================================================================
# Parasitics
# ============================================================================

# The kit's rules hold one nominal model. The maximum and minimum corners
# scale every capacitance, ground and coupling, by 1.12 and 0.88 in the
# values themselves, so that each file keeps a 1 PF unit and readers that
# ignore *C_UNIT still see the corner. Resistance is left nominal.
#
# Each signal port's net runs from its pad cell's pin across the 7 um exit
# gap to its bond pad on a Metal5 strip of special wiring, which the
# extractor does not follow, so it finds those nets open. The faults are
# kept only if every open net is a signal port's, and no other fault is
# reported.
define_process_corner -ext_model_index 0 nom
with_output_to_variable messages {
  extract_parasitics -ext_model_file $::env(RC_RULES) -allow_connection_faults
}
puts -nonewline $messages
set ports [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
set open_nets [regexp -all -inline {Net (\S+) is open} $messages]
foreach {line net} $open_nets {
  if {$net ni $ports} {
    error "views: the extraction finds $net open, which is no port's net"
  }
}
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR) RCX-(\d+)\]} $line -> kind code] && $code ne "0570" && $code ne "0577"} {
    error "views: the extraction reports '$line'"
  }
}
puts "views: [expr {[llength $open_nets] / 2}] signal port nets open across their bond pad gaps, no other fault"
write_spef $views_dir/aubisque_nom.spef

proc scale_spef {source target factor} {
  set in  [open $source r]
  set out [open $target w]
  fconfigure $in -buffersize 1000000
  fconfigure $out -buffersize 1000000
  set section ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\*(D_NET|CAP|RES|CONN|END)\M} $line -> section]} {
      if {$section ne "D_NET"} {
        puts $out $line
        continue
      }
    } elseif {$section ne "CAP"} {
      puts $out $line
      continue
    }
    if {[regexp {^(.*\s)(\S+)$} $line -> head value]} {
      set line "$head[format %.6g [expr {$value * $factor}]]"
    }
    puts $out $line
  }
  close $in
  close $out
}

scale_spef $views_dir/aubisque_nom.spef $views_dir/aubisque_max.spef 1.12
scale_spef $views_dir/aubisque_nom.spef $views_dir/aubisque_min.spef 0.88

# ============================================================================
# Constraints by mode
# ============================================================================

# Each mode's file is read as the layout stages read it after the clock
# tree, with propagated clocks, and written back as the timer resolved it.
set ::clock_tree_built 1
foreach mode {func shift bist} {
  read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
  write_sdc -mode $mode $views_dir/aubisque_$mode.sdc
}

puts "views: export finished"
