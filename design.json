{
  "top": "aubisque",
  "files": [
    "rtl/qsc_tables_pkg.sv",
    "rtl/mbist_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/aubisque.sv",
    "rtl/aubisque_core.sv",
    "rtl/byte_packer.sv",
    "rtl/coder.sv",
    "rtl/ctx_former.sv",
    "rtl/in_port.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mbist_if_seq.sv",
    "rtl/mixer.sv",
    "rtl/model_addr.sv",
    "rtl/model_bank.sv",
    "rtl/model_clear.sv",
    "rtl/out_port.sv",
    "rtl/procmon_counter.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p.sv",
    "rtl/sync_2ff.sv",
    "rtl/test_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "clk_if",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_if_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aubisque_tb",
    "files": [
      "tb/sram_2p_model.v",
      "tb/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
      "tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
      "tb/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
      "tb/aubisque_procmon_model.sv",
      "tb/aubisque_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_if +seed=4",
      "+test=reset_apb +seed=5",
      "+test=reset_min +seed=6",
      "+test=blocks +seed=7",
      "+test=symbols +seed=8",
      "+test=apb +seed=9",
      "+test=mbist +seed=10",
      "+test=mbist_fault +seed=11 +sram_fault=512x32,256x32",
      "+test=mbist_fault +seed=12 +sram_coupling=1024x32 +sram_decoder=512x32"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qsc.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "aubisque_procmon"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_qualities_per_us",
    "claimed": 17.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
