# SCAN PROTOCOL
# Capture by the tester table of the interface, on the RTL and then on the
# netlist. The RTL run writes the strobes and the captured chains, which the
# netlist run compares, and tb/capture_protocol.v checks the pin timing in
# both. Uses the netlist copy, models and verdict of tb/gate.mk. A netlist
# run of three patterns is about 15,000 clk pulses.
PROTOCOL_DIR      ?= $(GATE_DIR)/scan_protocol
PROTOCOL_TEST_DIR ?= $(GATE_DIR)/scan_protocol_test
PROTOCOL_SEED     ?= 1
PROTOCOL_PATTERNS ?= 3
PROTOCOL_TIMEOUT  ?= $(GATE_TIMEOUT)
PROTOCOL_RTL       = $(sort $(wildcard rtl/*.v))

# The chain list lies beside the netlist unless CHAINS is given.
PROTOCOL_CHAINS = $(if $(filter file,$(origin CHAINS)),$(dir $(NETLIST))scan_chains.txt,$(CHAINS))

.PHONY: scan-protocol test-scan-protocol

# $(1) is the job's folder.
define protocol_build
	$(call gate_netlist,SCAN PROTOCOL,$(1))
	$(PYTHON) tb/scan_protocol.py --chains $(PROTOCOL_CHAINS) --netlist $(NETLIST) --rtl $(PROTOCOL_RTL) \
		--rtl-folder $(1)/rtl --gate-folder $(1)/gate
	$(IVERILOG) -g2012 -DFUNCTIONAL -DPROTOCOL_RTL -I $(1)/rtl -s scan_protocol_tb -o $(1)/rtl.vvp \
		tb/scan_protocol_tb.v tb/capture_protocol.v $(PROTOCOL_RTL) $(GATE_MODELS) > $(1)/rtl_compile.log 2>&1 || \
		{ grep -i error $(1)/rtl_compile.log | head -20; echo "SCAN PROTOCOL FAIL: RTL compile, see $(1)/rtl_compile.log"; exit 1; }
	$(IVERILOG) -g2012 -DFUNCTIONAL -I $(1)/gate -s scan_protocol_tb -o $(1)/gate.vvp \
		tb/scan_protocol_tb.v tb/capture_protocol.v $(1)/netlist.v $(GATE_MODELS) > $(1)/gate_compile.log 2>&1 || \
		{ grep -i error $(1)/gate_compile.log | head -20; echo "SCAN PROTOCOL FAIL: netlist compile, see $(1)/gate_compile.log"; exit 1; }
endef

# $(1) is the job's folder, $(2) the log, $(3) the plusargs of both runs
# and $(4) those of the netlist run alone.
define protocol_run
	timeout $(PROTOCOL_TIMEOUT) $(VVP) -n $(1)/rtl.vvp +expect=$(1)/reference.txt $(3) > $(1)/rtl.log 2>&1 || \
		{ tail -5 $(1)/rtl.log; echo "SCAN PROTOCOL FAIL: RTL run stopped or timed out, see $(1)/rtl.log"; exit 1; }
	$(call gate_verdict,SCAN PROTOCOL REFERENCE,$(1)/rtl.log)
	timeout $(PROTOCOL_TIMEOUT) $(VVP) -n $(1)/gate.vvp +expect=$(1)/reference.txt $(3) $(4) > $(2) 2>&1 || \
		{ tail -5 $(2); echo "SCAN PROTOCOL FAIL: netlist run stopped or timed out, see $(2)"; exit 1; }
endef

scan-protocol:
	$(call protocol_build,$(PROTOCOL_DIR))
	$(call protocol_run,$(PROTOCOL_DIR),$(GATE_DIR)/scan_protocol.log,+seed=$(PROTOCOL_SEED) +patterns=$(PROTOCOL_PATTERNS))
	$(call gate_verdict,SCAN PROTOCOL,$(GATE_DIR)/scan_protocol.log)

# The tester strobes after three stopped periods instead of four. The netlist
# run must end in FAIL on the monitor's line alone.
PROTOCOL_BREAK ?= +stop_periods=3
PROTOCOL_TEST_LOG = $(GATE_DIR)/scan_protocol_test.log

test-scan-protocol:
	$(call protocol_build,$(PROTOCOL_TEST_DIR))
	$(call protocol_run,$(PROTOCOL_TEST_DIR),$(PROTOCOL_TEST_LOG),+seed=$(PROTOCOL_SEED) +patterns=1,$(PROTOCOL_BREAK))
	@grep -e '^FAIL' -e '^SCAN PROTOCOL ' $(PROTOCOL_TEST_LOG) | head -20
	@test "$$(grep -c '^SCAN PROTOCOL ' $(PROTOCOL_TEST_LOG))" = 1 && grep -q '^SCAN PROTOCOL FAIL' $(PROTOCOL_TEST_LOG) && \
		grep -q '^FAIL capture protocol' $(PROTOCOL_TEST_LOG) && ! grep -q -e '^FAIL compare' -e '^FAIL load' $(PROTOCOL_TEST_LOG) || \
		{ echo "TEST SCAN PROTOCOL FAIL: $(PROTOCOL_BREAK) did not end in the monitor's FAIL alone, see $(PROTOCOL_TEST_LOG)"; exit 1; }
	@echo "TEST SCAN PROTOCOL PASS: $(PROTOCOL_BREAK) is refused by the protocol monitor"
