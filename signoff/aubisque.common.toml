# ============================================================================
# aubisque.common.toml : views, corners and checks of every release
# ============================================================================

# ---- views: the kit's cells with its pads and bond pads ----------------------

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# ---- corners: pads and placeholder views ------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---- macros -----------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/sram_2p_model.v", "tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_2p_model.v", "tb/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p_model.v", "tb/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name  = "aubisque_procmon"
lef   = "build/procmon/aubisque_procmon.lef"
gds   = "build/procmon/aubisque_procmon.gds"
lib   = { slow = "build/procmon/aubisque_procmon_slow_1p08V_125C.lib", typical = "build/procmon/aubisque_procmon_typ_1p20V_25C.lib", fast = "build/procmon/aubisque_procmon_fast_1p32V_m40C.lib" }
model = ["tb/aubisque_procmon_model.sv"]

# ---- board load ---------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_in_ready/pad", "u_pad_out_data_*/pad", "u_pad_out_last/pad", "u_pad_out_valid/pad",
          "u_pad_prdata_*/pad", "u_pad_pready/pad", "u_pad_pslverr/pad", "u_pad_mbist_done/pad",
          "u_pad_mbist_fail/pad"]
reason = "The 10 pF board load of the specification exceeds the output pad's Liberty limit of 2.1 pF, while its delay tables reach 15 pF."

# ---- clock-domain crossings -----------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_in.wptr_gray", "u_core.u_ctx.rptr_gray", "u_core.u_packer.wptr_gray", "u_core.u_out.rptr_gray",
          "u_core.u_apb.request", "u_core.u_apb.acknowledge",
          "u_core.u_mbist.mbist_bus",
          "u_core.u_fifo_in.g_if_seq.u_if_seq.acknowledge", "u_core.u_fifo_in.g_if_seq.u_if_seq.fail",
          "u_core.u_fifo_out.g_if_seq.u_if_seq.acknowledge", "u_core.u_fifo_out.g_if_seq.u_if_seq.fail",
          "u_procmon.osc_out"]
reason = "Gray-coded FIFO pointers; toggle request and acknowledge of the APB status handshake and of the clk_if BIST sequencers, with the sequencers' fail flags held until acknowledged; the hold level and request toggle of the BIST bus; the free-running process-monitor output"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_apb.snapshot"]
reason = "status snapshot held in clk_core while a request toggle crosses into pclk, which loads the mirror"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_if_n", "presetn"]
modes  = ["func", "bist"]
reason = "asynchronous reset pads; each reaches only its reset synchronizers, and rst_core_n enters clk_if as data of the port-close synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_test.u_close_sync.q", "u_core.u_test.u_core_sync.q"]
modes  = ["func", "bist"]
reason = "the closed-port state enters clk_core through the core reset synchronizer, and the core's release returns to clk_if through the port-open synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_core.u_fifo_in.g_macro.u_macro.A_DOUT", "u_core.u_fifo_out.g_macro.u_macro.B_DOUT"]
to     = ["u_core.u_fifo_in.g_if_seq.bist_dout", "u_core.u_fifo_out.g_if_seq.bist_dout"]
reason = "the BIST compare register on clk_core has no synchronizer, and its only load, the compare, is masked by check_bist outside the BIST port pass, in which BIST_EN selects the clk_core BIST clock that launches the read data; in releases 1.0 to 1.3 the register samples at every clk_core edge, so outside that pass it takes clk_if port data that the masked compare ignores, and in release 1.4 it runs on the gated BIST clock, which holds it in functional use"

# ---- structure ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# ---- scan -------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains into the scan-out buffers; with scan_en and test_mode low every path is the functional one"
