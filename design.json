{
  "top": "mdp",
  "files": [
    "rtl/mdp_pkg.sv",
    "rtl/mdp_gf_pkg.sv",
    "rtl/mdp.sv",
    "rtl/mdp_arbiter.sv",
    "rtl/mdp_capture.sv",
    "rtl/mdp_clock_gate.sv",
    "rtl/mdp_codec.sv",
    "rtl/mdp_codec_reduce.sv",
    "rtl/mdp_correct.sv",
    "rtl/mdp_correct_bm.sv",
    "rtl/mdp_correct_chien.sv",
    "rtl/mdp_correct_erasure.sv",
    "rtl/mdp_drain.sv",
    "rtl/mdp_encoder.sv",
    "rtl/mdp_encoder_check.sv",
    "rtl/mdp_fields.sv",
    "rtl/mdp_host_read.sv",
    "rtl/mdp_host_write.sv",
    "rtl/mdp_read_path.sv",
    "rtl/mdp_reg_bridge.sv",
    "rtl/mdp_regs.sv",
    "rtl/mdp_reset_sync.sv",
    "rtl/mdp_sram_128x64.sv",
    "rtl/mdp_sram_256x128.sv",
    "rtl/mdp_sram_256x32.sv",
    "rtl/mdp_sram_64x256.sv",
    "rtl/mdp_sweeper.sv",
    "rtl/mdp_sync.sv",
    "rtl/mdp_syndrome.sv",
    "rtl/mdp_tracker.sv",
    "rtl/mdp_tracker_pick.sv",
    "rtl/mdp_write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdp_tb",
    "files": [
      "tb/mdp_ref_pkg.sv",
      "tb/mdp_tb_pkg.sv",
      "tb/mdp_tb_dram.sv",
      "tb/mdp_tb_host.sv",
      "tb/mdp_tb_client.sv",
      "tb/mdp_tb_regs.sv",
      "tb/mdp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=sweep,fairness,sweep_status",
      "+test=marked",
      "+test=errors,retry_stop",
      "+test=dfi,commands,collisions,write_rate",
      "+test=registers,bridge",
      "+test=resets,sweep_reset",
      "+test=clients",
      "+test=rmw,drain_rate",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/mdp_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mdp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fast Monitoring of FPGA algorithms using SpyBuffers, FPGA Developers' Forum 2024"
    ]
  }
}
