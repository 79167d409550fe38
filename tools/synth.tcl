# ============================================================================
# synth.tcl : gatesyn synthesis of the Aubisque chip
# ============================================================================

lassign $argv out_dir models procmon_lib
set sources [lrange $argv 3 end]

set_thread_count 8

# ---- libraries --------------------------------------------------------------

# Cells and pads first, since the first library sets the units; the
# process monitor goes after the SRAMs
foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}
read_liberty $procmon_lib

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef       $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads would otherwise serve as buffers. Scan flops are left to the scan
# swap in layout, and the layout's other barred cells are barred here too.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ---- design -----------------------------------------------------------------

# aubisque instantiates the core with its own MODELS value, so another value
# is given by a configuration that binds u_core with new parameters.
if {$models == 5} {
    read_rtl -top aubisque {*}$sources
} else {
    set config $out_dir/models.sv
    set file [open $config w]
    puts $file "config aubisque_models;"
    puts $file "  design work.aubisque;"
    puts $file "  instance aubisque.u_core use #(.MODELS($models));"
    puts $file "endconfig"
    close $file
    read_rtl -config aubisque_models {*}$sources $config
}

# Registers keep their names, polarity and number for the RTL check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every pad stays in the ring, also one whose input nothing reads
set_dont_touch [get_cells u_pad_*]

read_sdc -read_dir /opt/signoff constraints/func.sdc

# ---- synthesis --------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/aubisque.v

# ---- reports ----------------------------------------------------------------

report_results               > $out_dir/results.rpt
report_estimate              > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_cell_usage -flat      > $out_dir/cells.rpt
report_check_types           > $out_dir/electrical.rpt
report_self_check            > $out_dir/self_check.rpt

# Logic figures: pads and macros are counted apart
set logic_cells 0
set logic_area  0.0
set flops       0
set others      0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master]} {
        incr others
        continue
    }
    incr logic_cells
    set logic_area [expr {$logic_area + [get_property $cell area]}]
    if {[string match sg13g2_*df* $master]} {
        incr flops
    }
}

set file [open $out_dir/summary.txt w]
puts $file [format "%-16s %d"   models         $models]
puts $file [format "%-16s %d"   logic_cells    $logic_cells]
puts $file [format "%-16s %.1f" logic_area_um2 $logic_area]
puts $file [format "%-16s %d"   flops          $flops]
puts $file [format "%-16s %d"   pads_macros    $others]
puts $file [format "%-16s %.3f" worst_slack_ns [worst_slack -max]]
close $file
