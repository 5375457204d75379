# the register port's handshake under a register-port reset, with inputs driven between clk_reg edges;
# it stands in for gatesim's reset_reg case (signoff/pending), included by the root makefile
REGPORT_NETLISTS ?= build/flow/1_synth.v build/flow/views/dsd_slice.v

.PHONY: regport-sim regport-sim-rtl regport-sim-bad

# the RTL, then the synthesized and the final netlist; a missing netlist fails
regport-sim: regport-sim-rtl
	for netlist in $(REGPORT_NETLISTS); do sh tests/regport/run.sh $$netlist || exit 1; done

regport-sim-rtl:
	sh tests/regport/run.sh rtl

# the port before its mend must fail
regport-sim-bad:
	@mkdir -p build
	@if sh tests/regport/run.sh bad > build/regport-bad.log 2>&1; then cat build/regport-bad.log; echo "the unmended port passed"; exit 1; fi
	@grep "^REGPORT FAIL reg_ack rose while reg_req was low" build/regport-bad.log | head -3
	@tail -1 build/regport-bad.log | grep -q "^REGPORT FAIL bad$$"
