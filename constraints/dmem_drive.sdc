# drivers and loads outside the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n hresetn slot* dma_wr_valid dma_wr_addr* dma_wr_data* dma_rd_valid dma_rd_addr* dma_rsp_ready ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready scan_en test_mode scan_in*}]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk hclk}]
