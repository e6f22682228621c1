# Reuss-WPQ slice: sign-off of release 2.1, a metal-only ECO on release 2.0's
# routed layout
include = ["signoff/wpq.limits.toml", "signoff/wpq_common.toml", "signoff/layout_2.1.toml"]
name = "wpq"
design = "eco/release-2.1/design.json"

# Activity for power: the full-load window of the sustained workload
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# The change is made on release 2.0's routed layout with new metal alone: the
# same cells in the same places, pins, outline and clock trees, and the metal
# and via layers below held as they were. Every other layer is a mask that a
# top makes again.
[frozen]
start = "build/flow/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_r00c05_dff_0"]
reason = "the spare flop that holds CONTROL's flush request joins ck_apb's tree at the leaf nearest to it; ck_core's tree gains no sink"

# A metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Planted faults that the bench must catch, planted in rtl/ and carried into
# the ECO's copy by make
[[fault]]
patch = "tests/cases/faults/reset_outputs_ungated.patch"
build = "make eco-rtl"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/rate_switch_unsynchronized.patch"
build = "make eco-rtl"
fails = "bench"
