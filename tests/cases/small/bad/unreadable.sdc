# func mode whose clock lacks its period, which the SDC reader refuses
create_clock -name core_clk [get_ports core_clk]
