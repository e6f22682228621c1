# a blanket false path between the core and the APB clock, with no row
set_false_path\
    -from [get_clocks {ck_core}]\
    -to [get_clocks {ck_apb}]
