# top-level repeaters at the bank edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n bist_clear cmd_* enq_* st_data* st_be* dma_data* bist_en inj_* scan_en test_mode scan_in*}]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
