tb/cells/ICGx1_ASAP7_75t_R.sv
tb/cells/INVx1_ASAP7_75t_L.sv
tb/cells/AO22x2_ASAP7_75t_L.sv
