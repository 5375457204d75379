# metal-only ECO 1 of release 2.1 on the frozen sources
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1.patch
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_CONFIG := signoff/dsd_slice_900_eco1.toml
ECO1_CONFIG_800 := signoff/dsd_slice_eco1.toml
LOCKED_BENCH := tb/dsd_slice_tb.sv
ECO1_MOVED := s|"tests/cases/|"$(ECO1_SRC)/tests/cases/|g

.PHONY: eco1 eco1-layout eco1-db eco1-src eco1-model-test eco1-synth eco1-bench eco1-bench-800 eco1-verify eco1-bench-check-bad

# the patched copy is remade on every call, in seconds, so that it always follows eco/ and the
# frozen sources. It is written beside its place and moved there only when complete.
eco1-src:
	rm -rf $(ECO1_SRC) $(ECO1_SRC).tmp
	mkdir -p $(ECO1_SRC).tmp/tests
	cp -r rtl model tb $(ECO1_SRC).tmp/
	cp -r tests/cases tests/probes $(ECO1_SRC).tmp/tests/
	rm -rf $(ECO1_SRC).tmp/model/__pycache__
	for patch in $(ECO1_PATCHES); do patch -p1 -s -F0 --no-backup-if-mismatch -d $(ECO1_SRC).tmp < $$patch || exit 1; done

	cd $(ECO1_SRC).tmp && $(PYTHON) model/gen_vectors.py --out tests/cases

# signoff runs the bench from the project's root, where the copy's vectors lie under $(ECO1_SRC)
	sed -i '$(ECO1_MOVED)' $(ECO1_SRC).tmp/tb/dsd_slice_tb.sv
	sh eco/check_bench.sh $(LOCKED_BENCH) $(ECO1_SRC).tmp/tb/dsd_slice_tb.sv $(ECO1_SRC)
	mv $(ECO1_SRC).tmp $(ECO1_SRC)

# ECO 1 as a whole, once the base's final database stands in build/flow: the patched copy's synthesis for
# the equivalence check, then the ECO's layout stage with its views and its report
ECO1_FLOW = $(MAKE) -f flow/Makefile ECO=eco1 BUILD=$(ECO1)/flow ECO_BASE=build/flow
eco1: eco1-synth eco1-layout

eco1-layout:
	$(ECO1_FLOW) final views
	$(ECO1_FLOW) -j 4 eco1-report eco1-images
	python3 flow/eco1_frozen.py $(ECO1)/flow/eco1_nets.tsv $(ECO1_FROZEN) --check

# The [frozen] table names the ECO's nets, which carry the base's synthesised names, so it is generated
# from the ECO stage's net list and committed; the layout stage fails when the two disagree.
ECO1_FROZEN := signoff/dsd_slice.eco1.frozen.toml
.PHONY: eco1-frozen
eco1-frozen:
	python3 flow/eco1_frozen.py $(ECO1)/flow/eco1_nets.tsv $(ECO1_FROZEN)

# the ECO's final database alone, which the layout faults remake
eco1-db:
	$(ECO1_FLOW) final

eco1-model-test: eco1-src
	cd $(ECO1_SRC) && $(PYTHON) -m unittest discover -s model -v

# the netlist that the equivalence check of the ECO configurations compares the ECO's layout with
eco1-synth: eco1-src
	$(MAKE) -f flow/Makefile synth BUILD=$(ECO1)/synth RTL="$(ECO1_RTL)"

eco1-bench: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco1-bench

eco1-bench-800: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG_800) --only lock,design,bench --out build/signoff/eco1-bench-800

eco1-verify: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants,faults -j 8 --out build/signoff/eco1-verify

# bad inputs of the bench check: one more change beside the paths, and a path left on the base's vectors
ECO1_BAD := $(ECO1)/bad

eco1-bench-check-bad:
	@mkdir -p $(ECO1_BAD)
	sed -e '$(ECO1_MOVED)' -e 's|ACK_LIMIT = 400;|ACK_LIMIT = 4000;|' $(LOCKED_BENCH) > $(ECO1_BAD)/extra_change.sv
	sed -e '$(ECO1_MOVED)' -e 's|"$(ECO1_SRC)/tests/cases/extrinsics.hex", extrinsic_beats|"tests/cases/extrinsics.hex", extrinsic_beats|' \
	  $(LOCKED_BENCH) > $(ECO1_BAD)/base_extrinsics.sv
	$(call rejects,eco1_bench_extra_change,sh eco/check_bench.sh $(LOCKED_BENCH) $(ECO1_BAD)/extra_change.sv $(ECO1_SRC),^eco bench FAIL)
	$(call rejects,eco1_bench_base_extrinsics,sh eco/check_bench.sh $(LOCKED_BENCH) $(ECO1_BAD)/base_extrinsics.sv $(ECO1_SRC),^eco bench FAIL)

# the [frozen] table check must pass a table made from a net list and reject it against a list with one
# net more and one less
ECO1_CASES := tests/cases/eco1
.PHONY: eco1-frozen-check-bad
eco1-frozen-check-bad:
	@mkdir -p $(ECO1_BAD)
	python3 flow/eco1_frozen.py $(ECO1_CASES)/nets.tsv $(ECO1_BAD)/frozen.toml
	python3 flow/eco1_frozen.py $(ECO1_CASES)/nets.tsv $(ECO1_BAD)/frozen.toml --check
	$(call rejects,eco1_frozen_other_nets,python3 flow/eco1_frozen.py $(ECO1_CASES)/nets_extra.tsv $(ECO1_BAD)/frozen.toml --check,^eco1 frozen FAIL)
