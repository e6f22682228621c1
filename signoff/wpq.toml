# Reuss-WPQ slice: sign-off configuration of the flat level wpq, release 1.1
include = ["signoff/wpq.limits.toml", "signoff/wpq_common.toml"]
design = "design.json"

# Activity for power: the full-load window of the sustained workload
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Release 1.1 is a functional ECO on release 1.0's routed layout, which the
# flow rebuilds from the frozen RTL. Everything but the patch stays as it was:
# ports, pin shapes and order, outline, every placed cell and the clock tree.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a late reset fix at the drain pick, made on the routed database so that chip integration swaps views instead of closing the block again"
# Gates that the patch left without loads are swept: the rate select's old
# next-state logic, an AO21 and a NOR2 with the two buffers between them.
except = ["_075161_", "_078781_", "load_slew7941", "load_slew7949"]
