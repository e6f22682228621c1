# Reuss-WPQ slice: sign-off configuration of the flat level wpq, release 2.0
include = ["signoff/wpq.limits.toml", "signoff/wpq_common.toml"]
design = "design.json"

# Activity for power: the full-load window of the sustained workload
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
