{
  "top": "ppmrx",
  "files": [
    "rtl/ppmrx_pkg.sv",
    "rtl/acquisition.sv",
    "rtl/ahb_regs.sv",
    "rtl/bist_requester.sv",
    "rtl/bist_responder.sv",
    "rtl/channel_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/decision_drain.sv",
    "rtl/decode_control.sv",
    "rtl/decode_crc.sv",
    "rtl/hold_receiver.sv",
    "rtl/hold_sender.sv",
    "rtl/inner_acs.sv",
    "rtl/inner_alpha_lifo.sv",
    "rtl/inner_branch_metrics.sv",
    "rtl/inner_decoder.sv",
    "rtl/inner_extrinsic.sv",
    "rtl/inner_gamma.sv",
    "rtl/inner_marginals.sv",
    "rtl/inner_window_buffer.sv",
    "rtl/interleaver.sv",
    "rtl/interleaver_address.sv",
    "rtl/jtag_tap.sv",
    "rtl/link_reset.sv",
    "rtl/llr_bank.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mbist_slice.sv",
    "rtl/outer_acs.sv",
    "rtl/outer_branch_metrics.sv",
    "rtl/outer_decoder.sv",
    "rtl/outer_llr.sv",
    "rtl/outer_max4.sv",
    "rtl/outer_store.sv",
    "rtl/output_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/slot_tracker.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/test_control.sv",
    "rtl/ppmrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.71,
      "target_ns": 9.71
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ppmrx_tb",
    "files": [
      "tb/ppmrx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers +stuck=u_llr_b2:37:0:1",
      "+test=tap +stuck=u_chbuf.g_macro3:677:63:0",
      "+test=resets",
      "+test=stall",
      "+test=outage",
      "+test=drift",
      "+test=slow",
      "+test=exact",
      "+test=overflow"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scppm.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Optical Communications Coding and Synchronization, sections 3.6 to 3.8"
    ]
  }
}
