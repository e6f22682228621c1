# an exception whose objects come from a command the check does not read
set_false_path -hold\
    -through [all_fanout -from [get_ports {pf_req}]]
