# a multicycle path inside ck_core, with no row and no proof
set_multicycle_path -setup\
    -from [get_clocks {ck_core}]\
    -to [get_pins {u_core.u_tracker.address[0][0]$_DFFE_PP_/D}] 2
