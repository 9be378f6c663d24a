{
  "top": "regen_sync",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/rev_bit.sv",
    "rtl/sram_sp.sv",
    "rtl/smp_in.sv",
    "rtl/cdc_fifo.sv",
    "rtl/smp_buffer.sv",
    "rtl/code_gen.sv",
    "rtl/srch_window.sv",
    "rtl/corr_lane.sv",
    "rtl/srch_energy.sv",
    "rtl/peak_sort.sv",
    "rtl/finger_ctrl.sv",
    "rtl/rake_comb.sv",
    "rtl/deint.sv",
    "rtl/vit_acs.sv",
    "rtl/vit_trace.sv",
    "rtl/msg_check.sv",
    "rtl/tl_loader.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/acq_ctrl.sv",
    "rtl/regen_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.575,
      "target_ns": 7.575
    },
    {
      "port": "clk_smp",
      "period_ns": 101.725,
      "target_ns": 101.725
    },
    {
      "port": "clk_reg",
      "period_ns": 20.833,
      "target_ns": 20.833
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "regen_sync_tb",
    "files": [
      "tb/regen_sync_tb_pkg.sv",
      "tb/reg_master.sv",
      "tb/smp_driver.sv",
      "tb/tl_monitor.sv",
      "tb/regen_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=7.575",
      "+test=resets +case=one_path +period_ns=7.575",
      "+test=one_path +period_ns=7.575",
      "+test=two_searches +period_ns=7.575",
      "+test=full_scale +period_ns=7.575",
      "+test=ready_hold +case=acq_pn0 +ready=random +period_ns=7.575",
      "+test=acq_pn511 +ready=pulse +period_ns=7.575",
      "+test=crc_fail +period_ns=7.575",
      "+test=late_strongest +ready=random +period_ns=7.575",
      "+test=edge_paths +period_ns=7.575",
      "+test=controls +period_ns=7.575",
      "+test=fading +abort=load +catchup=bench +period_ns=7.575"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/regen_sync_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/regen_sync_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_load_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
