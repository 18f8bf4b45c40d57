tb/cell_models.sv
tb/tb_kuduro_mcd.sv
