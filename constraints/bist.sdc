# ============================================================================
# bist.sdc : memory BIST mode constraints
# ============================================================================

# A faster grade sets CORE_PERIOD
set core_period 9.708
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
set if_period   20.0
set apb_period  40.0
set common      [file join [file dirname [info script]] common]

source $common/clocks.sdc

# Memory BIST runs from reset release, scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_ports mbist_en]

source $common/board.sdc

source $common/host.sdc
source $common/host_data.sdc
source $common/apb.sdc

# Bound of the status pins, asynchronous inputs and crossings
set delay_bound $core_period
source $common/status.sdc
source $common/async.sdc
source $common/crossings.sdc

# scan_en is held low outside scan and changes only while every reset is
# asserted, so the scan-enable pins of the flops are constant here.
set_case_analysis 0 [get_ports scan_en]
