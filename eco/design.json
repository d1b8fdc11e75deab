{
  "top": "vmg_top",
  "files": [
    "build/eco1/src/rtl/vmg_pkg.sv",
    "build/eco1/src/rtl/vmg_code_pkg.sv",
    "build/eco1/src/rtl/vmg_sync.sv",
    "build/eco1/src/rtl/vmg_reset_sync.sv",
    "build/eco1/src/rtl/vmg_clock_mux.sv",
    "build/eco1/src/rtl/vmg_clock_gate.sv",
    "build/eco1/src/rtl/vmg_ram_tp128x64.sv",
    "build/eco1/src/rtl/vmg_ram_sp256x64.sv",
    "build/eco1/src/rtl/vmg_ram_sp64x256.sv",
    "build/eco1/src/rtl/vmg_ram_sp256x32.sv",
    "build/eco1/src/rtl/smp_fifo.sv",
    "build/eco1/src/rtl/smp_ingest.sv",
    "build/eco1/src/rtl/smp_buffer.sv",
    "build/eco1/src/rtl/slot_control.sv",
    "build/eco1/src/rtl/sova_branch_metric.sv",
    "build/eco1/src/rtl/sova_acs.sv",
    "build/eco1/src/rtl/sova_reliability.sv",
    "build/eco1/src/rtl/sova_detector.sv",
    "build/eco1/src/rtl/llr_packer.sv",
    "build/eco1/src/rtl/ldpc_rotator.sv",
    "build/eco1/src/rtl/ldpc_lane.sv",
    "build/eco1/src/rtl/ldpc_row_minima.sv",
    "build/eco1/src/rtl/ldpc_syndrome.sv",
    "build/eco1/src/rtl/ldpc_posterior_store.sv",
    "build/eco1/src/rtl/ldpc_sequencer.sv",
    "build/eco1/src/rtl/ldpc_decoder.sv",
    "build/eco1/src/rtl/grade_unit.sv",
    "build/eco1/src/rtl/ahb_regs.sv",
    "build/eco1/src/rtl/settings_cdc.sv",
    "build/eco1/src/rtl/status_cdc.sv",
    "build/eco1/src/rtl/vmg_config.sv",
    "build/eco1/src/rtl/vmg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "smp_clk",
      "period_ns": 4.444,
      "target_ns": 4.444
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vmg_tb",
    "files": [
      "build/eco1/src/tb/vmg_tb_pkg.sv",
      "build/eco1/src/tb/vmg_tb_source.sv",
      "build/eco1/src/tb/vmg_tb_ahb.sv",
      "build/eco1/src/tb/vmg_tb_scoreboard.sv",
      "build/eco1/src/tb/vmg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offset",
      "+test=resets",
      "+test=framing",
      "+test=bursts",
      "+test=backpressure",
      "+test=second_pass",
      "+test=registers",
      "+test=review",
      "+test=slow_channel",
      "+test=second_pass_marginal",
      "+test=marginal_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/vmg_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vmg_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pair",
    "claimed": 2048
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
