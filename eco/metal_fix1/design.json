{
  "top": "beira_voq",
  "files": [
    "build/metal_fix1/src/rtl/beira_voq_pkg.sv",
    "build/metal_fix1/src/rtl/beira_voq.sv",
    "build/metal_fix1/src/rtl/beira_voq_axi_regs.sv",
    "build/metal_fix1/src/rtl/beira_voq_bank_slice.sv",
    "build/metal_fix1/src/rtl/beira_voq_clock_div.sv",
    "build/metal_fix1/src/rtl/beira_voq_clock_gate.sv",
    "build/metal_fix1/src/rtl/beira_voq_commit_tracker.sv",
    "build/metal_fix1/src/rtl/beira_voq_counters.sv",
    "build/metal_fix1/src/rtl/beira_voq_dequeue.sv",
    "build/metal_fix1/src/rtl/beira_voq_desc_store.sv",
    "build/metal_fix1/src/rtl/beira_voq_egress.sv",
    "build/metal_fix1/src/rtl/beira_voq_free_list.sv",
    "build/metal_fix1/src/rtl/beira_voq_grant_fifo.sv",
    "build/metal_fix1/src/rtl/beira_voq_head_table.sv",
    "build/metal_fix1/src/rtl/beira_voq_ingress.sv",
    "build/metal_fix1/src/rtl/beira_voq_ingress_aligner.sv",
    "build/metal_fix1/src/rtl/beira_voq_ingress_close_timer.sv",
    "build/metal_fix1/src/rtl/beira_voq_ingress_framing.sv",
    "build/metal_fix1/src/rtl/beira_voq_ingress_packer.sv",
    "build/metal_fix1/src/rtl/beira_voq_ingress_residue.sv",
    "build/metal_fix1/src/rtl/beira_voq_ingress_rotator.sv",
    "build/metal_fix1/src/rtl/beira_voq_ingress_skid.sv",
    "build/metal_fix1/src/rtl/beira_voq_ingress_tail_table.sv",
    "build/metal_fix1/src/rtl/beira_voq_link_store.sv",
    "build/metal_fix1/src/rtl/beira_voq_request_generator.sv",
    "build/metal_fix1/src/rtl/beira_voq_reset_sync.sv",
    "build/metal_fix1/src/rtl/beira_voq_sram_256x256.sv",
    "build/metal_fix1/src/rtl/beira_voq_sram_256x32.sv",
    "build/metal_fix1/src/rtl/beira_voq_sram_256x64.sv",
    "build/metal_fix1/src/rtl/beira_voq_sram_64x256.sv",
    "build/metal_fix1/src/rtl/beira_voq_store.sv",
    "build/metal_fix1/src/rtl/beira_voq_write_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
    "top": "beira_voq_tb",
    "files": [
      "build/metal_fix1/src/tb/beira_voq_tb_pkg.sv",
      "build/metal_fix1/src/tb/beira_voq_ref_model.sv",
      "build/metal_fix1/src/tb/beira_voq_axi_master.sv",
      "build/metal_fix1/src/tb/beira_voq_tb.sv"
    ],
    "inc": [
      "build/metal_fix1/src/tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=same_queue",
      "+test=cell_boundary",
      "+test=close_age",
      "+test=pause_and_full",
      "+test=reset_release",
      "+test=ready_toggle",
      "+test=reset_traffic",
      "+test=reset_axi_transfer",
      "+test=axi_registers",
      "+test=framing",
      "+test=grants"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/metal_fix1/src/tb/beira_voq_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/beira_voq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_latency_max_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
