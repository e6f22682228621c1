# Reuss-WPQ slice: release 2.0's layout, constraints and power-fail crossing

[files]
synth = "build/synth/wpq.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Modes, each with its own constraints
[[mode]]
name = "FAST"
sdc = ["constraints/wpq_fast.sdc"]

[[mode]]
name = "SLOW"
sdc = ["constraints/wpq_slow.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/wpq_shift.sdc"]

# power-fail request
[[crossing]]
scheme = "synchroniser"
from = ["pf_req"]
to = ["u_pf_req_sync.first_stage"]
reason = "asynchronous pin, two stages in ck_core"

# configuration update, ck_apb to ck_core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.update_request"]
to = ["u_config.u_request_sync.first_stage"]
reason = "four-phase request, two stages in ck_core"
