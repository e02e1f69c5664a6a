# OWN LAYOUT CHECKS
# Targets that the sign-off run does not measure, judged on the database in
# ODB. Each exits non-zero on a miss or when it cannot run.
ODB ?= build/flow/results/ihp-sg13g2/vireo/eco/6_final.odb
OPENROAD ?= openroad
POWER_DIR ?= build/power
SHIFT_VCD ?= build/gatesim/scan_shift.vcd
# The scan shift simulation dumps the flat netlist under its testbench.
SHIFT_SCOPE ?= scan_shift_tb/dut
# CAPTURE_VCD and MBIST_VCD are the dumps of tb/gate.mk.
CAPTURE_SCOPE ?= scan_capture_tb/dut
MBIST_SCOPE ?= mbist_march_tb/bench/dut
# Current files of the functional workload, from the sign-off IR check.
FUNC_IR ?= build/signoff/vireo/ir

OWN_CHECK = ODB=$(ODB) VIREO_FLOW_DIR=flow VIREO_FLOORPLAN=flow/floorplan.tcl \
	$(OPENROAD) -no_init -no_splash -exit
HAVE_ODB = test -f $(ODB) || { echo "$(ODB) is missing"; exit 1; }

.PHONY: utilization hold-area shift-ir capture-ir mbist-ir em

utilization:
	@$(HAVE_ODB)
	$(OWN_CHECK) flow/report_utilization.tcl

hold-area:
	@$(HAVE_ODB)
	$(OWN_CHECK) flow/report_hold_area.tcl

# IR DROP BY MODE
# One script serves every mode. $(1) is the mode, $(2) its dump and $(3) the
# dump's scope. A dump named default runs on default activity and ends
# without a verdict.
mode_ir = IR_MODE=$(1) IR_VCD=$(2) IR_SCOPE=$(3) OUT_DIR=$(POWER_DIR)/$(1) $(OWN_CHECK) flow/shift_ir.tcl

shift-ir:
	@$(HAVE_ODB)
	$(call mode_ir,shift,$(SHIFT_VCD),$(SHIFT_SCOPE))

capture-ir:
	@$(HAVE_ODB)
	$(call mode_ir,capture,$(CAPTURE_VCD),$(CAPTURE_SCOPE))

mbist-ir:
	@$(HAVE_ODB)
	$(call mode_ir,mbist,$(MBIST_VCD),$(MBIST_SCOPE))

# Reads the currents that the IR targets and the sign-off IR check leave
# behind, for the workloads in EM_WORKLOADS (functional, shift, capture,
# mbist), and keeps its verdict lines in POWER_DIR/em.rpt.
EM_WORKLOADS ?= functional shift
em:
	@$(HAVE_ODB)
	FUNC_IR=$(FUNC_IR) SHIFT_DIR=$(POWER_DIR)/shift CAPTURE_DIR=$(POWER_DIR)/capture MBIST_DIR=$(POWER_DIR)/mbist \
		EM_WORKLOADS="$(EM_WORKLOADS)" EM_REPORT=$(POWER_DIR)/em.rpt $(OWN_CHECK) flow/em_check.tcl

# REPORT BY MODE
# Written from a sign-off folder and the outputs of the IR targets and em in
# POWER_DIR. REPORT_RUN names the run of the sign-off folder, by default the
# checkout's commit, and OWN_RUN what made POWER_DIR if that is not the same
# run.
SIGNOFF_DIR ?= build/signoff/vireo
REPORT_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null)
REPORT_RUN ?= $(if $(REPORT_COMMIT),make signoff of $(REPORT_COMMIT))
OWN_RUN ?= $(REPORT_RUN)

.PHONY: report-by-mode
report-by-mode:
	@test -n "$(REPORT_RUN)" || { echo "report-by-mode FAIL: REPORT_RUN names no run, for example REPORT_RUN='run 14'"; exit 1; }
	$(PYTHON) flow/report_by_mode.py --signoff $(SIGNOFF_DIR) --power $(POWER_DIR) \
		--run "$(REPORT_RUN)" --own-run "$(OWN_RUN)" --out doc/report_by_mode.rst

# PAD TABLE
# The pad list in the integration notes is written from the database in ODB,
# since the die and the pad positions follow the run.
PADS_TABLE ?= doc/integration_pads.rst

.PHONY: pads-table
pads-table:
	@$(HAVE_ODB)
	PADS_TABLE=$(PADS_TABLE).part $(OWN_CHECK) -threads 1 flow/report_pads.tcl || { rm -f $(PADS_TABLE).part; exit 1; }
	mv $(PADS_TABLE).part $(PADS_TABLE)

# Signal routing stays on Metal1 to Metal5 outside the pad cells and bond pads.
LAYERS_DIR ?= build/layers

.PHONY: layers test-layers

layers:
	@$(HAVE_ODB)
	$(OWN_CHECK) flow/check_layers.tcl

# Each case writes a faulty copy of ODB that the layer check must refuse.
test-layers:
	@$(HAVE_ODB)
	@mkdir -p $(LAYERS_DIR)
	@for case in tests/cases/layers_*; do \
		name=$$(basename $$case); faulty=$(LAYERS_DIR)/$$name.odb; log=$(LAYERS_DIR)/$$name.log; \
		if ! ODB=$(ODB) FAULTY_ODB=$$faulty $(OPENROAD) -no_init -no_splash -exit $$case/fault.tcl > $$log 2>&1; then \
			echo "FAIL $$name: no faulty copy, see $$log"; exit 1; \
		fi; \
		if ODB=$$faulty $(OPENROAD) -no_init -no_splash -exit flow/check_layers.tcl >> $$log 2>&1; then \
			echo "FAIL $$name: the layer check passed"; exit 1; \
		elif ! grep -q "^FAIL layers:" $$log; then \
			echo "FAIL $$name: no layer failure in $$log"; exit 1; \
		fi; \
		echo "PASS $$name: $$(grep '^FAIL layers:' $$log)"; \
		rm -f $$faulty; \
	done

# TopMetal2 wide-line space (TM2.bR) on the sealed and filled GDS.
TM2_DIR ?= build/tm2_space

.PHONY: tm2-space test-tm2-space

tm2-space:
	$(PYTHON_EXE) flow/check_tm2_space.py --gds $(GDS_OUT)

# Each line of the expect file draws two lines that the check must pass (0)
# or refuse with one marker (1).
test-tm2-space:
	@mkdir -p $(TM2_DIR)
	@grep -v '^#' tests/cases/tm2_space/expect | { count=0; \
	while read space lower upper run result; do \
		count=$$((count + 1)); name=tm2_$$space\_$$lower\_$$upper\_$$run; log=$(TM2_DIR)/$$name.log; \
		$(PYTHON_EXE) tests/cases/tm2_space/lines.py --space $$space --widths $$lower $$upper --run $$run \
			--output $(TM2_DIR)/$$name.gds || { echo "FAIL $$name: no case GDS"; exit 1; }; \
		$(PYTHON_EXE) flow/check_tm2_space.py --gds $(TM2_DIR)/$$name.gds > $$log 2>&1; status=$$?; \
		if [ $$result = 0 ] && { [ $$status != 0 ] || ! grep -q "^PASS tm2-space: 0 of TM2.bR" $$log; }; then \
			echo "FAIL $$name: the check refused it, see $$log"; exit 1; \
		elif [ $$result = 1 ] && { [ $$status != 1 ] || ! grep -q "^FAIL tm2-space: 1 of TM2.bR" $$log; }; then \
			echo "FAIL $$name: the check did not refuse it with one marker, see $$log"; exit 1; \
		fi; \
		echo "PASS $$name: $$(grep "tm2-space: [0-9]* of" $$log)"; \
	done; \
	[ $$count -gt 0 ] || { echo "FAIL test-tm2-space: no cases"; exit 1; }; }
