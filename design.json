{
  "top": "hccc_decoder",
  "files": [
    "rtl/hccc_acs.v",
    "rtl/hccc_acs_select.v",
    "rtl/hccc_axi_regs.v",
    "rtl/hccc_channel_store.v",
    "rtl/hccc_clock_gate.v",
    "rtl/hccc_dec_chain.v",
    "rtl/hccc_decoder.v",
    "rtl/hccc_ext_access.v",
    "rtl/hccc_ext_bank.v",
    "rtl/hccc_ext_interleaved_read.v",
    "rtl/hccc_ext_interleaved_write.v",
    "rtl/hccc_ext_natural_read.v",
    "rtl/hccc_ext_natural_write.v",
    "rtl/hccc_fifo.v",
    "rtl/hccc_hard_out.v",
    "rtl/hccc_llr_chain.v",
    "rtl/hccc_llr_loader.v",
    "rtl/hccc_odd_divisors.v",
    "rtl/hccc_qpp_gen.v",
    "rtl/hccc_reset_sync.v",
    "rtl/hccc_scheduler.v",
    "rtl/hccc_siso_a.v",
    "rtl/hccc_siso_b.v",
    "rtl/hccc_siso_branch.v",
    "rtl/hccc_siso_control.v",
    "rtl/hccc_siso_core.v",
    "rtl/hccc_siso_delta.v",
    "rtl/hccc_siso_extrinsic.v",
    "rtl/hccc_siso_history.v",
    "rtl/hccc_siso_inner.v",
    "rtl/hccc_siso_reverser.v",
    "rtl/hccc_sram_1p.v",
    "rtl/hccc_sram_2p.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hccc_decoder_tb",
    "files": [
      "tb/hccc_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r9",
      "+test=passthrough +seed=3",
      "+test=stall +seed=5",
      "+test=registers",
      "+test=malformed",
      "+test=sizes",
      "+test=midframe",
      "+test=resets +seed=7 +verilator+rand+reset+2",
      "+test=noisy",
      "+test=status",
      "+test=order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hccc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
