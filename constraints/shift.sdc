# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

set core_period 50.0
set if_period   50.0
set apb_period  50.0
set common      [file join [file dirname [info script]] common]

source $common/clocks.sdc

# Scan shift: test_mode selects the chain tails, scan_en holds shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $common/board.sdc

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# The tester drives all three clock pads in phase, and chains may change
# domain, so the clocks are timed together and each scan port is timed
# against all three.
set scan_inputs  [get_ports {in_data[*] scan_en}]
set scan_outputs [get_ports {out_data[*]}]

foreach clock {clk_core clk_if pclk} {
    set tester [list -clock $clock]
    set_input_delay  {*}$tester -add_delay -min 2.0  $scan_inputs
    set_input_delay  {*}$tester -add_delay -max 9.0  $scan_inputs
    set_output_delay {*}$tester -add_delay -min 0.0  $scan_outputs
    set_output_delay {*}$tester -add_delay -max 38.0 $scan_outputs
}

# ---------------------------------------------------------------------------
# Functional ports
# ---------------------------------------------------------------------------

set idle_inputs  [get_ports {in_sor in_eob in_valid out_ready paddr[*] psel penable pwrite pwdata[*]}]
set idle_outputs [get_ports {in_ready out_last out_valid prdata[*] pready pslverr}]

# Bounds follow the functional core period rather than the tester's 50 ns,
# so a faster grade's CORE_PERIOD tightens them here too.
set delay_bound 9.708
if {[info exists ::env(CORE_PERIOD)]} {
    set delay_bound $::env(CORE_PERIOD)
}

# The host and APB pins are idle while the chains shift, and the
# specification gives them no budget in this mode. Their paths are bounded
# to one core period, without hold.
set_max_delay $delay_bound -ignore_clock_latency -from $idle_inputs
set_max_delay $delay_bound -ignore_clock_latency -to   $idle_outputs
set_false_path -hold -from $idle_inputs

source $common/status.sdc
source $common/async.sdc

# ---------------------------------------------------------------------------
# Functional crossings
# ---------------------------------------------------------------------------

# Functional paths between the clocks end on D pins, behind synchronizers,
# and have no hold check in the functional mode. Timing the clocks together
# here gives them none either. Scan paths between the trees end on scan
# inputs, behind lockup latches, and keep theirs.
set clocks {clk_core clk_if pclk}
foreach clock $clocks {
    set functional_inputs {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -data_pins] {
        if {[string match */D [get_full_name $pin]]} {
            lappend functional_inputs $pin
        }
    }
    set others [get_clocks [lsearch -all -inline -exact -not $clocks $clock]]
    set_false_path -hold -from $others -to $functional_inputs
}

# mbist_en is static here and changes only while every reset is asserted.
# Its paths are bounded to one core period, without hold.
set_max_delay $delay_bound -ignore_clock_latency -from [get_ports mbist_en]
set_false_path -hold -from [get_ports mbist_en]
