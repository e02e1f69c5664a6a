# OWN LAYOUT CHECKS
# Targets that the sign-off run does not measure, judged on the database in
# ODB. Each exits non-zero on a miss or when it cannot run.
ODB ?= build/flow/results/ihp-sg13g2/vireo/base/6_final.odb
OPENROAD ?= openroad
POWER_DIR ?= build/power
SHIFT_VCD ?= build/gatesim/scan_shift.vcd
# The scan shift simulation dumps the flat netlist under its testbench.
SHIFT_SCOPE ?= scan_shift_tb/dut
# Current files of the functional workload, from the sign-off IR check.
FUNC_IR ?= build/signoff/vireo/ir

OWN_CHECK = ODB=$(ODB) VIREO_FLOW_DIR=flow VIREO_FLOORPLAN=flow/floorplan.tcl \
	$(OPENROAD) -no_init -no_splash -exit
HAVE_ODB = test -f $(ODB) || { echo "$(ODB) is missing"; exit 1; }

.PHONY: utilization hold-area shift-ir em

utilization:
	@$(HAVE_ODB)
	$(OWN_CHECK) flow/report_utilization.tcl

hold-area:
	@$(HAVE_ODB)
	$(OWN_CHECK) flow/report_hold_area.tcl

# SHIFT_VCD=default runs on default activity and ends without a verdict.
shift-ir:
	@$(HAVE_ODB)
	SHIFT_VCD=$(SHIFT_VCD) SHIFT_SCOPE=$(SHIFT_SCOPE) OUT_DIR=$(POWER_DIR)/shift $(OWN_CHECK) flow/shift_ir.tcl

# Reads the currents that shift-ir and the sign-off IR check leave behind.
em:
	@$(HAVE_ODB)
	FUNC_IR=$(FUNC_IR) SHIFT_DIR=$(POWER_DIR)/shift $(OWN_CHECK) flow/em_check.tcl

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
