# Reuss-WPQ slice: memories, crossings and scan of the flat level wpq, shared
# by every release's sign-off and the idle-power configuration

# Memories, with our own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]",
         "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "APB accesses are word-aligned, so address bits 1 and 0 are ignored; bits 15 to 9 and 30 to 25 are unused in CONFIG and in every other writable register, so writes to them have no effect"

# Clock-domain crossings

# The selected-rate flop is the one register that the raw pins clear directly.
# This entry comes ahead of the resets, since the first entry that matches
# takes a crossing.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
to = ["u_config.select_slow"]
modes = ["FAST", "SLOW"]
reason = "both reset pins together clear the rate flop while ck_core may have no edges; ck_core restarts only after the mux enables have left their own synchronizers, several source cycles after the release"

# Resets. Each raw pin reaches only its reset synchronizers (two flops with an
# asynchronous clear), one per domain, and the pair together the both-reset
# synchronizers. In SHIFT both pins are held released by case analysis.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["FAST", "SLOW"]
reason = "asynchronous assertion, release through a two-flop synchronizer in each domain"

# configuration update, ck_apb to ck_core: the request's entry is each
# release's own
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

# The rate select enters the other source's first stage beside that source's
# enable, so each is the foreign signal of one entry and the gate of the other.
[[crossing]]
scheme = "synchroniser"
from = ["u_config.select_slow"]
to = ["u_clock_mux.u_fast_first", "u_clock_mux.u_slow_first"]
gated_by = ["u_clock_mux.u_fast_second", "u_clock_mux.u_slow_second"]
reason = "the rate select from ck_core into the enable synchronizer of the source that is not running the core, two falling-edge stages in that source's clock"

# scan: flops, chains and the clock gates' test enables come from the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; scan_out is tied low in the RTL"
