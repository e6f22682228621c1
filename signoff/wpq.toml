# Reuss-WPQ slice: sign-off of release 2.0, the base layout of later ECOs
include = ["signoff/wpq.limits.toml", "signoff/wpq_common.toml", "signoff/layout_2.0.toml"]
design = "design.json"

# Activity for power: the full-load window of the sustained workload
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Planted faults that the bench must catch
[[fault]]
patch = "tests/cases/faults/reset_outputs_ungated.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/rate_switch_unsynchronized.patch"
fails = "bench"
