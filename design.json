{
  "top": "vmg_top",
  "files": ["rtl/vmg_pkg.sv", "rtl/vmg_code_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "smp_clk", "period_ns": 4.444, "target_ns": 4.444},
    {"port": "hclk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "smp_rst_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {"top": "vmg_tb", "files": ["tb/vmg_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/vmg_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeram7_64x256", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/vmg_flow.sdc"]},
  "goal": {"figure": "bench_cycles_per_pair", "claimed": 2048},
  "lineage": {"kind": "own", "documents": []}
}
