-f rtl/files.f
-f macros/files.f
-f tb/cells/files.f
tb/vmg_tb_pkg.sv
tb/vmg_tb_source.sv
tb/vmg_tb_ahb.sv
tb/vmg_tb_scoreboard.sv
tb/vmg_tb.sv
