rtl/vmg_pkg.sv
rtl/vmg_code_pkg.sv
rtl/vmg_sync.sv
rtl/vmg_reset_sync.sv
rtl/vmg_clock_mux.sv
rtl/vmg_clock_gate.sv
rtl/vmg_ram_tp128x64.sv
rtl/vmg_ram_sp256x64.sv
rtl/vmg_ram_sp64x256.sv
rtl/vmg_ram_sp256x32.sv
rtl/smp_fifo.sv
rtl/smp_ingest.sv
rtl/smp_buffer.sv
rtl/slot_control.sv
rtl/sova_branch_metric.sv
rtl/sova_acs.sv
rtl/sova_reliability.sv
rtl/sova_detector.sv
rtl/llr_packer.sv
rtl/ldpc_rotator.sv
rtl/ldpc_lane.sv
rtl/ldpc_row_minima.sv
rtl/ldpc_syndrome.sv
rtl/ldpc_posterior_store.sv
rtl/ldpc_sequencer.sv
rtl/ldpc_decoder.sv
rtl/grade_unit.sv
rtl/ahb_regs.sv
rtl/settings_cdc.sv
rtl/status_cdc.sv
rtl/vmg_config.sv
rtl/vmg_top.sv
