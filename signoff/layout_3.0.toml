# Reuss-WPQ slice: the layout of rtl/ (releases 3.0, 4.0 and 5.0), its constraints and power-fail crossing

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

# Power-fail request and CONTROL's flush request. The flush request
# (u_apb_regs.flush_request) is ANDed with the APB domain's synchronized reset
# (u_apb_reset_sync.second_stage) and ORed with pf_req ahead of the first
# stage, so each side is the foreign signal of one entry and the gate of the
# other.
[[crossing]]
scheme = "synchroniser"
from = ["pf_req"]
to = ["u_pf_req_sync.first_stage"]
gated_by = ["u_apb_regs.flush_request", "u_apb_reset_sync.second_stage"]
reason = "asynchronous pin, two stages in ck_core. CONTROL's flush request joins it through an OR ahead of the first stage. The request is a ck_apb flop ANDed with the APB domain's synchronized reset, so it changes only at a ck_apb edge or falls with the reset pin, and its synchronous clear has taken it low before that reset releases. Either input alone moves the OR's output in one direction, and a flush once seen stays set until rst_core_n, so a pulse from inputs that cross is either missed or starts a flush that one of them asked for"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.flush_request", "u_apb_reset_sync.second_stage"]
to = ["u_pf_req_sync.first_stage"]
gated_by = ["pf_req"]
reason = "CONTROL's flush request, a ck_apb level that a write holds for at least two ck_apb cycles, gated by the APB domain's synchronized reset, whose flops rst_apb_n clears with no clock edge and which rises only after the request flop has been cleared; two stages in ck_core, shared with pf_req through the OR"

# Configuration update, ck_apb to ck_core. The request is gated by the APB
# domain's synchronized reset as the flush request is.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.update_request"]
to = ["u_config.u_request_sync.first_stage"]
gated_by = ["u_apb_reset_sync.second_stage"]
reason = "four-phase request, two stages in ck_core. The AND with the APB domain's synchronized reset only holds the request low while rst_apb_n is asserted or just released, when the request flop is cleared or about to be, so it adds no edge that the handshake does not have"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_sync.second_stage"]
to = ["u_config.u_request_sync.first_stage"]
gated_by = ["u_apb_regs.update_request"]
reason = "the APB domain's synchronized reset, which rst_apb_n clears with no clock edge and which rises one ck_apb cycle after the request flop has been cleared, gating the update request ahead of its synchronizer"
