# project entry points; the physical flow has its own makefile in flow/

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/dsd_slice_900.toml
CONFIG_800 := signoff/dsd_slice.toml
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
RTL := rtl/dsd_pkg.sv $(filter-out rtl/dsd_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: lint model-test vectors vectors-check bench bench-800 verify latency fourstate flow-ci floorplan-check early ci signoff clean

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-SPECIFYIGN -Irtl $(RTL) sim/asap7_icg.v \
	  $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram_256x64.v --top-module dsd_slice

model-test:
	$(PYTHON) -m unittest discover -s model -v

vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

vectors-check:
	$(PYTHON) model/gen_vectors.py --out tests/cases --check

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

bench-800:
	$(SIGNOFF) run $(CONFIG_800) --only lock,design,bench --out build/signoff/bench-800

verify:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants,faults -j 8 --out build/signoff/verify

latency:
	bash tests/latency/run.sh

fourstate:
	sh tests/fourstate/run.sh

flow-ci:
	$(MAKE) -f flow/Makefile ci

floorplan-check:
	$(MAKE) -f flow/Makefile floorplan-check

early:
	$(SIGNOFF) run $(CONFIG) --early build/flow/6_dpl.odb --out build/signoff/early

ci:
	bash scripts/ci.sh

# hours: the flow to GDS and views, the whole sign-off run and the project's own checks
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/*
include tests/scan/targets.mk
include scripts/targets.mk
include eco/targets.mk
