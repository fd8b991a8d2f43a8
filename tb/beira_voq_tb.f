+incdir+tb
tb/beira_voq_tb_pkg.sv
tb/beira_voq_ref_model.sv
tb/beira_voq_axi_master.sv
tb/beira_voq_tb.sv
