# scan shift simulation, included by the root makefile
SCAN_NETLIST ?= build/flow/views/dsd_slice.v
SCAN_OUT ?= build/scan

.PHONY: scan scan-bad

scan:
	SCAN_OUT=$(SCAN_OUT) sh tests/scan/run.sh $(SCAN_NETLIST)

# the same netlist with one chain cut must fail on that chain alone
scan-bad:
	@mkdir -p $(SCAN_OUT)
	@if SCAN_OUT=$(SCAN_OUT) sh tests/scan/run.sh --cut $(SCAN_NETLIST) > $(SCAN_OUT)/cut.log 2>&1; then \
	  cat $(SCAN_OUT)/cut.log; echo "the cut chain passed"; exit 1; fi
	@grep "^cut:\|^chain\|^SCAN" $(SCAN_OUT)/cut.log
	@test "$$(grep -c '^chain [0-9]*: broken' $(SCAN_OUT)/cut.log)" -eq 1
	@test "$$(grep -c '^chain [0-9]*: length' $(SCAN_OUT)/cut.log)" -eq 7
	@grep -q "^SCAN FAIL$$" $(SCAN_OUT)/cut.log
