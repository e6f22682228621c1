# Reuss-WPQ slice: sign-off configuration of the flat level wpq
include = "signoff/wpq.limits.toml"
design = "design.json"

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

# Memories, with our own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Clock-domain crossings

# Resets. Each raw pin reaches only its reset synchronizers (two flops with an
# asynchronous clear), one per domain, and the pair together the both-reset
# synchronizers. In SHIFT both pins are held released by case analysis.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["FAST", "SLOW"]
reason = "asynchronous assertion, release through a two-flop synchronizer in each domain"

# The selected-rate flop is the one register that the raw pins clear directly.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
to = ["u_config.select_slow"]
modes = ["FAST", "SLOW"]
reason = "both reset pins together clear the rate flop while ck_core may have no edges; ck_core restarts only after the mux enables have left their own synchronizers, several source cycles after the release"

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

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.update_slow", "u_apb_regs.update_high_watermark", "u_apb_regs.update_low_watermark", "u_apb_regs.update_urgent_enable"]
reason = "held from before the request until the acknowledge; loaded only on the first cycle of the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.update_acknowledge"]
to = ["u_apb_regs.u_update_acknowledge_sync.first_stage"]
reason = "acknowledge of the update handshake, two stages in ck_apb"

# status snapshot, toggle handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.snapshot_request"]
to = ["u_status.u_request_sync.first_stage"]
reason = "request toggle, two stages in ck_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.snapshot_acknowledge"]
to = ["u_apb_regs.u_snapshot_acknowledge_sync.first_stage"]
reason = "acknowledge toggle, two stages in ck_apb"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot_occupancy", "u_status.snapshot_in_flight"]
reason = "captured before the acknowledge toggles and held until the next request; ck_apb loads it when the synchronized acknowledge matches"

# status levels and the done flag, ck_core to ck_apb
[[crossing]]
scheme = "synchroniser"
from = ["u_status.flush_active", "u_config.select_slow"]
to = ["u_apb_regs.u_status_sync.first_stage"]
reason = "levels for STATUS, two stages in ck_apb"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_flush.flush_done"]
to = ["u_pf_done_sync.first_stage"]
reason = "flush finished level, two stages in ck_apb, drives pf_done"

# presence checks of the source clocks, in every mode
[[crossing]]
scheme = "synchroniser"
from = ["u_fast_check.source_count[5]", "u_slow_check.source_count[5]"]
to = ["u_fast_check.u_toggle_sync.first_stage", "u_slow_check.u_toggle_sync.first_stage"]
reason = "top bit of a free-running counter in ck_a or ck_b, two stages in ck_apb"

# mux enables, in every mode: each source's enable is synchronized on that
# source's falling edge after the other enable has fallen; the rate select
# gates the first stage
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_fast_second", "u_clock_mux.u_slow_second"]
to = ["u_clock_mux.u_fast_first", "u_clock_mux.u_slow_first"]
gated_by = ["u_config.select_slow"]
reason = "the other source's enable, two falling-edge stages in each source clock; the rate select is the mux's select"

# scan: flops, chains and the clock gates' test enables come from the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; scan_out is tied low in the RTL"

# Activity for power: the full-load window of the sustained workload
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
