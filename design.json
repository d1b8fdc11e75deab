{
  "top": "vmg_top",
  "files": [
    "rtl/vmg_pkg.sv",
    "rtl/vmg_code_pkg.sv",
    "rtl/vmg_sync.sv",
    "rtl/vmg_reset_sync.sv",
    "rtl/vmg_clock_mux.sv",
    "rtl/vmg_clock_gate.sv",
    "rtl/vmg_ram_tp128x64.sv",
    "rtl/vmg_ram_sp256x64.sv",
    "rtl/vmg_ram_sp64x256.sv",
    "rtl/vmg_ram_sp256x32.sv",
    "rtl/smp_fifo.sv",
    "rtl/smp_ingest.sv",
    "rtl/smp_buffer.sv",
    "rtl/slot_control.sv",
    "rtl/sova_branch_metric.sv",
    "rtl/sova_acs.sv",
    "rtl/sova_reliability.sv",
    "rtl/sova_detector.sv",
    "rtl/llr_packer.sv",
    "rtl/ldpc_rotator.sv",
    "rtl/ldpc_lane.sv",
    "rtl/ldpc_row_minima.sv",
    "rtl/ldpc_syndrome.sv",
    "rtl/ldpc_posterior_store.sv",
    "rtl/ldpc_sequencer.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/grade_unit.sv",
    "rtl/ahb_regs.sv",
    "rtl/settings_cdc.sv",
    "rtl/status_cdc.sv",
    "rtl/vmg_config.sv",
    "rtl/vmg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "smp_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
      "tb/vmg_tb_pkg.sv",
      "tb/vmg_tb_source.sv",
      "tb/vmg_tb_ahb.sv",
      "tb/vmg_tb_scoreboard.sv",
      "tb/vmg_tb.sv"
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
  "model": "model/vmg_model.py",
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
