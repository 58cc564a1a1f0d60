tb/cells/ICGx1_ASAP7_75t_L.sv
tb/ccu_sram_probe_pkg.sv
tb/fakeram_256x64.sv
tb/ccu_ref_pkg.sv
tb/ccu_stimulus_pkg.sv
tb/ccu_tb.sv
