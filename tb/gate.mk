# GATE-LEVEL SIMULATION
# Icarus runs both jobs on the kit's own cell, pad and SRAM models. It keeps X
# and Z, which the four-state check needs. Verilator has two states only and
# cannot read the kit's primitives. The scan run of about 7,700 clk cycles
# takes five minutes on the placed netlist and longer with a clock tree.

GATE_RESULTS ?= build/flow/results/ihp-sg13g2/vireo/eco
NETLIST      ?= $(GATE_RESULTS)/6_final.v
CHAINS       ?= $(GATE_RESULTS)/scan_chains.txt
SCAN_VCD     ?= build/gatesim/scan_shift.vcd
SCAN_SEED    ?= 1
GATE_DIR     ?= build/gatesim
GATE_TIMEOUT ?= 1800
PYTHON       ?= python3
IVERILOG     ?= iverilog
VVP          ?= vvp
VERILATOR    ?= verilator

GATE_KIT    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_SRAMS  = 512x64 512x32 512x16
GATE_MODELS = tb/gate_cells.v \
	$(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(GATE_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(foreach size,$(GATE_SRAMS),$(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
	$(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-shift four-state scan-capture mbist-march

# Netlist copy with the flops on the delayed models of tb/gate_cells.v.
# $(1) is the job's name, $(2) its folder.
define gate_netlist
	@test -n "$(PDK_ROOT)" || { echo "$(1) FAIL: PDK_ROOT is not set"; exit 1; }
	@test -f "$(NETLIST)" || { echo "$(1) FAIL: no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(2)
	sed -E 's/^( *)sg13g2_(s?dfrbpq?_[12]) /\1gate_\2 /' $(NETLIST) > $(2)/netlist.v
	@! grep -Eo '^ *sg13g2_(s?df|dl)[a-z]*_[0-9]+ ' $(2)/netlist.v | sort -u | grep . || \
		{ echo "$(1) FAIL: the netlist has sequential cells above without a delayed model"; exit 1; }
endef

# $(1) is the job's name, $(2) its log; the summary line decides.
define gate_verdict
	@grep -v -e '^$(1) ' -e '$$finish called' -e '^VCD info' $(2) | head -80 || true
	@test "$$(grep -c '^$(1) ' $(2))" = 1 || { echo "$(1) FAIL: the simulation ended without one summary line, see $(2)"; exit 1; }
	@grep '^$(1) ' $(2)
	@grep -q '^$(1) PASS' $(2)
endef

# SCAN SHIFT
scan-shift:
	$(call gate_netlist,SCAN SHIFT,$(GATE_DIR)/scan_shift)
	$(PYTHON) tb/scan_shift.py --chains $(CHAINS) --netlist $(NETLIST) --include $(GATE_DIR)/scan_shift/scan_chains.vh
	@mkdir -p $(dir $(SCAN_VCD))
	$(IVERILOG) -g2012 -DFUNCTIONAL -I $(GATE_DIR)/scan_shift -s scan_shift_tb -o $(GATE_DIR)/scan_shift/sim.vvp \
		tb/scan_shift_tb.v $(GATE_DIR)/scan_shift/netlist.v $(GATE_MODELS) > $(GATE_DIR)/scan_shift/compile.log 2>&1 || \
		{ grep -i error $(GATE_DIR)/scan_shift/compile.log | head -20; echo "SCAN SHIFT FAIL: compile, see $(GATE_DIR)/scan_shift/compile.log"; exit 1; }
	timeout $(GATE_TIMEOUT) $(VVP) -n $(GATE_DIR)/scan_shift/sim.vvp +seed=$(SCAN_SEED) +vcd=$(SCAN_VCD) > $(GATE_DIR)/scan_shift.log 2>&1 || \
		{ tail -5 $(GATE_DIR)/scan_shift.log; echo "SCAN SHIFT FAIL: simulation stopped or timed out, see $(GATE_DIR)/scan_shift.log"; exit 1; }
	$(call gate_verdict,SCAN SHIFT,$(GATE_DIR)/scan_shift.log)

# FOUR-STATE OUTPUTS AFTER RESET
four-state:
	$(call gate_netlist,FOUR STATE,$(GATE_DIR)/four_state)
	$(IVERILOG) -g2012 -DFUNCTIONAL -s four_state_tb -o $(GATE_DIR)/four_state/sim.vvp \
		tb/four_state_tb.v $(GATE_DIR)/four_state/netlist.v $(GATE_MODELS) > $(GATE_DIR)/four_state/compile.log 2>&1 || \
		{ grep -i error $(GATE_DIR)/four_state/compile.log | head -20; echo "FOUR STATE FAIL: compile, see $(GATE_DIR)/four_state/compile.log"; exit 1; }
	timeout $(GATE_TIMEOUT) $(VVP) -n $(GATE_DIR)/four_state/sim.vvp > $(GATE_DIR)/four_state.log 2>&1 || \
		{ tail -5 $(GATE_DIR)/four_state.log; echo "FOUR STATE FAIL: simulation stopped or timed out, see $(GATE_DIR)/four_state.log"; exit 1; }
	$(call gate_verdict,FOUR STATE,$(GATE_DIR)/four_state.log)

# SCAN CAPTURE
# One random pattern is shifted in, then capture pulses run at 120 MHz with
# scan_en low. The dump holds the capture pulses alone.
CAPTURE_VCD    ?= $(GATE_DIR)/scan_capture.vcd
CAPTURE_SEED   ?= 1
CAPTURE_PULSES ?= 2

# The dump keeps a temporary name until the run has passed.
scan-capture:
	@rm -f $(CAPTURE_VCD) $(CAPTURE_VCD).part
	$(call gate_netlist,SCAN CAPTURE,$(GATE_DIR)/scan_capture)
	$(PYTHON) tb/scan_shift.py --chains $(CHAINS) --netlist $(NETLIST) --include $(GATE_DIR)/scan_capture/scan_chains.vh
	@mkdir -p $(dir $(CAPTURE_VCD))
	$(IVERILOG) -g2012 -DFUNCTIONAL -I $(GATE_DIR)/scan_capture -s scan_capture_tb -o $(GATE_DIR)/scan_capture/sim.vvp \
		tb/scan_capture_tb.v $(GATE_DIR)/scan_capture/netlist.v $(GATE_MODELS) > $(GATE_DIR)/scan_capture/compile.log 2>&1 || \
		{ grep -i error $(GATE_DIR)/scan_capture/compile.log | head -20; echo "SCAN CAPTURE FAIL: compile, see $(GATE_DIR)/scan_capture/compile.log"; exit 1; }
	timeout $(GATE_TIMEOUT) $(VVP) -n $(GATE_DIR)/scan_capture/sim.vvp +seed=$(CAPTURE_SEED) +captures=$(CAPTURE_PULSES) +vcd=$(CAPTURE_VCD).part > $(GATE_DIR)/scan_capture.log 2>&1 || \
		{ tail -5 $(GATE_DIR)/scan_capture.log; echo "SCAN CAPTURE FAIL: simulation stopped or timed out, see $(GATE_DIR)/scan_capture.log"; exit 1; }
	$(call gate_verdict,SCAN CAPTURE,$(GATE_DIR)/scan_capture.log)
	mv $(CAPTURE_VCD).part $(CAPTURE_VCD)

# MEMORY BIST MARCH RUN
# The bench's mbist test runs on the final netlist, dumped over its first
# March C- run. Icarus cannot elaborate the bench, so this job is built by
# Verilator, whose release here (5.046) reads the kit's primitives. Two
# states are enough for activity. The C++ build takes about 15 minutes with
# MBIST_JOBS=3. -Wno-ASSIGNIN lets the chip's input ports drive the inout
# pad pins of the input cells.
MBIST_VCD  ?= $(GATE_DIR)/mbist.vcd
MBIST_SEED ?= 1
MBIST_JOBS ?= 1

mbist-march:
	@rm -f $(MBIST_VCD) $(MBIST_VCD).part
	$(call gate_netlist,MBIST MARCH,$(GATE_DIR)/mbist)
	@mkdir -p $(dir $(MBIST_VCD))
	$(VERILATOR) --binary --timing --trace -j $(MBIST_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-SPECIFYIGN -Wno-ASSIGNIN -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-UNOPTFLAT -Wno-ZERODLY -DFUNCTIONAL \
		--x-initial unique --x-assign unique --top-module mbist_march_tb \
		--Mdir $(GATE_DIR)/mbist/obj -o sim -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Itb \
		tb/mbist_march.vlt tb/mbist_march_tb.sv tb/vireo_tb.sv $(GATE_DIR)/mbist/netlist.v $(GATE_MODELS) \
		> $(GATE_DIR)/mbist/compile.log 2>&1 || \
		{ grep -i error $(GATE_DIR)/mbist/compile.log | head -20; echo "MBIST MARCH FAIL: compile, see $(GATE_DIR)/mbist/compile.log"; exit 1; }
	timeout $(GATE_TIMEOUT) $(GATE_DIR)/mbist/obj/sim +test=mbist +vcd=$(MBIST_VCD).part \
		+verilator+seed+$(MBIST_SEED) +verilator+rand+reset+2 > $(GATE_DIR)/mbist.log 2>&1 || \
		{ tail -5 $(GATE_DIR)/mbist.log; echo "MBIST MARCH FAIL: simulation stopped or timed out, see $(GATE_DIR)/mbist.log"; exit 1; }
	$(call gate_verdict,MBIST MARCH,$(GATE_DIR)/mbist.log)
	mv $(MBIST_VCD).part $(MBIST_VCD)
