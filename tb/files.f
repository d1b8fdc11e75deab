-f rtl/files.f
-f macros/files.f
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/vmg_tb_pkg.sv
tb/vmg_tb_source.sv
tb/vmg_tb_ahb.sv
tb/vmg_tb_scoreboard.sv
tb/vmg_tb.sv
