# Formal proof of the clock mux and its planted faults

FORMAL_BUILD := build/formal

.PHONY: proof-clock-mux proof-clock-mux-fails

# sby fails on a counterexample, an unreached cover, an error or a time-out,
# and each task must also have written PASS
proof-clock-mux:
	rm -rf $(FORMAL_BUILD)/clock_mux_prove $(FORMAL_BUILD)/clock_mux_cover
	sby -f -j 2 --prefix $(FORMAL_BUILD)/clock_mux formal/clock_mux.sby
	grep -q '^PASS' $(FORMAL_BUILD)/clock_mux_prove/status
	grep -q '^PASS' $(FORMAL_BUILD)/clock_mux_cover/status

proof-clock-mux-fails:
	bash tests/clock_mux_proof_fails.sh $(FORMAL_BUILD)/faults
