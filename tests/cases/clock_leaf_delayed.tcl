# A leaf of the core tree runs through four delay cells, which puts its registers far behind the rest.
set leaf [get_name [lindex [get_nets clknet_leaf_*_clk] 0]]
for {set stage 0} {$stage < 4} {incr stage} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -net $leaf -buffer_name late_leaf -net_name late_leaf
}
