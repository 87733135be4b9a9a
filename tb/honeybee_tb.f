tb/honeybee_tb_pkg.sv
tb/reference_model_pkg.sv
tb/dram_model.sv
tb/link_agent.sv
tb/ring_host.sv
tb/honeybee_tb.sv
