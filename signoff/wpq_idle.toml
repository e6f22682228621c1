# Reuss-WPQ slice: power of the idle window, for the idle-power measurement
# The queue holds the low watermark's lines and no traffic moves, so every
# gated branch stands still. Only the power check is run with this file.
include = ["signoff/wpq.limits.toml", "signoff/wpq_common.toml", "signoff/layout_3.0.toml"]
name = "wpq-idle"
design = "design.json"

[power]
workload = "test=workload"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
