# A budget on a port that the design does not have
set_input_delay 100 -clock [get_clocks ck_apb] [get_ports apb_pstrb]
