# bad rumonge_bfn.func.sdc: the core clock at 400 ps, which no path meets
s/create_clock -name core_clk -period 889 /create_clock -name core_clk -period 400 /
