# Bad input for readback_model.tcl: a port that the netlist reads, with no figure in the block or the view
corner slow mode func
clocks {core_clk 889.0 apb_clk 10000.0}
loads {}
mean_arrival {core_clk 365.4 apb_clk 0.0}
figures {{apb_paddr[0]} {direction input}}
signoff {}
idle {{apb_paddr[0]} {constant X readers 1}}
