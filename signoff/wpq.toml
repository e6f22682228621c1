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

# Scan ports in the functional modes: once the chains are stitched their last
# flops drive scan_out, so they get the south edge's budget against the chain's clock
[[timing.port]]
name = ["scan_*"]
modes = ["FAST", "SLOW"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Memories, with our own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Activity for power: the full-load window of the sustained workload
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
