tb/models/sg13g2_slgcp_1.sv
tb/models/sg13g2_dlhrq_1.sv
tb/l0tp_ref_model.sv
tb/l0tp_scoreboard.sv
tb/l0tp_tb.sv
tb/l0tp_cfg_store_check.sv
tb/l0tp_part_probe.sv
