# Changes of release 2.1's constraints against release 2.0's, as
# `make compare-sdc` lists them from the views: the crossing bound of the
# software flush request, from ck_apb to the first stage of pf_req's
# synchronizer, and its hold exception, in FAST and SLOW. SHIFT does not read
# the crossings.
wpq_fast.sdc + set_max_delay -ignore_clock_latency 1000 -from clock:ck_apb -to pin:u_pf_req_sync.first_stage$_SDFF_PP0_/D
wpq_fast.sdc + set_false_path -hold -from clock:ck_apb -to pin:u_pf_req_sync.first_stage$_SDFF_PP0_/D
wpq_slow.sdc + set_max_delay -ignore_clock_latency 1250 -from clock:ck_apb -to pin:u_pf_req_sync.first_stage$_SDFF_PP0_/D
wpq_slow.sdc + set_false_path -hold -from clock:ck_apb -to pin:u_pf_req_sync.first_stage$_SDFF_PP0_/D
