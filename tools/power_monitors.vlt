`verilator_config
// Monitors bound into the design stay out of the activity file, which must read the same with them as without
tracing_off -file "*/vmg_macro_clock_monitor.sv"
