# Reuss-WPQ slice: sign-off of release 6.0, a new layout of rtl/
include = ["signoff/wpq.limits.toml", "signoff/wpq_common.toml", "signoff/layout_3.0.toml"]
name = "wpq"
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

[[fault]]
patch = "tests/cases/faults/filled_count_no_reset.patch"
fails = "bench"
