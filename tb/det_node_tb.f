tb/det_sram_trace_pkg.sv
tb/det_tb_model_pkg.sv
tb/det_tb_status_pkg.sv
tb/det_tb_sram_check_pkg.sv
tb/det_tb_stimulus_pkg.sv
tb/fakeram7_64x256.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
tb/cells/OR2x2_ASAP7_75t_L.sv
tb/cells/TIEHIx1_ASAP7_75t_L.sv
tb/cells/TIELOx1_ASAP7_75t_L.sv
rtl/det_pkg.sv
-y rtl
+libext+.sv
tb/det_tb_env.sv
tb/det_node_tb.sv
tb/det_node_12_tb.sv
