# bad beam_tile.sv: the input register's clock gate opens with the root gate
/u_input_gate (/,/);/ s/\.enable    (beat_enable)/.enable    (1'b1)/
