VIREO_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
WORK_HOME   ?= $(VIREO_ROOT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES   ?= 8

ORFS = $(MAKE) -C $(VIREO_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(VIREO_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

RESULTS = $(WORK_HOME)/results/ihp-sg13g2/vireo/$(FLOW_VARIANT)
PLACED ?= $(RESULTS)/3_place.odb

.PHONY: synth floorplan gpl place cts grt route finish mode-hold report-modes check-floorplan test-floorplan check-modes timing-place clean

# STAGES
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

gpl:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place:
	$(ORFS) place

cts:
	$(ORFS) cts
	$(MAKE) --no-print-directory -f $(VIREO_ROOT)/flow/Makefile mode-hold

grt route finish: cts
	$(ORFS) $@

# MODE HOLD
# Hold in the sign-off modes that the flow's SDC leaves out, repaired on the
# tree's database one mode and one corner to a session. The stamp keeps a
# database from being repaired twice.
MODE_HOLD_STEPS = capture:slow capture:fast shift:slow shift:fast func:fast
MODE_HOLD_STAMP = $(RESULTS)/4_cts.mode_hold
MODE_HOLD_DB    = $(RESULTS)/4_2_mode_hold

mode-hold:
	@if [ -f $(MODE_HOLD_STAMP) ] && [ ! $(RESULTS)/4_cts.odb -nt $(MODE_HOLD_STAMP) ]; then \
		echo "Mode hold: 4_cts.odb is already repaired."; exit 0; \
	fi; \
	cp $(RESULTS)/4_cts.odb $(MODE_HOLD_DB)_in.odb; \
	for step in $(MODE_HOLD_STEPS); do \
		mode=$${step%:*}; corner=$${step#*:}; \
		$(ORFS_RUN) RUN_SCRIPT=$(VIREO_ROOT)/flow/mode_hold.tcl RUN_LOG_NAME_STEM=4_2_mode_hold_$${mode}_$${corner} \
			ODB_FILE=$(MODE_HOLD_DB)_in.odb ODB_OUT=$(MODE_HOLD_DB).odb VIREO_MODE=$$mode VIREO_CORNER=$$corner \
			> /dev/null 2>&1 || { echo "Mode hold failed in $$mode at $$corner"; exit 1; }; \
		grep -h "FLW-1030" $(WORK_HOME)/logs/ihp-sg13g2/vireo/$(FLOW_VARIANT)/4_2_mode_hold_$${mode}_$${corner}.log; \
		mv $(MODE_HOLD_DB).odb $(MODE_HOLD_DB)_in.odb; \
	done; \
	mv $(MODE_HOLD_DB)_in.odb $(RESULTS)/4_cts.odb; \
	touch $(MODE_HOLD_STAMP)

# CHECKS
# These read the placed database as it is and never rebuild it.
ORFS_RUN = $(ORFS) --no-print-directory run SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c"

$(PLACED):
	@echo "$(PLACED) is missing: run make place first"; exit 1

check-floorplan: $(PLACED)
	$(ORFS_RUN) RUN_SCRIPT=$(VIREO_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan ODB_FILE=$(PLACED)

# Each case holds a copy of the floorplan settings with one fault and names
# the check that must refuse it. The cases are targets of their own, so that
# make -j runs them side by side.
FLOORPLAN_CASES := $(notdir $(wildcard $(VIREO_ROOT)/tests/cases/floorplan_*))
.PHONY: $(FLOORPLAN_CASES:%=test-%)

test-floorplan: $(FLOORPLAN_CASES:%=test-%)
	@test -n "$(FLOORPLAN_CASES)" || { echo "FAIL test-floorplan: no floorplan cases in tests/cases"; exit 1; }

$(FLOORPLAN_CASES:%=test-%): test-%: $(PLACED)
	@case=$(VIREO_ROOT)/tests/cases/$*; expect=$$(cat $$case/expect); log=$(WORK_HOME)/$*.log; \
	if $(ORFS_RUN) RUN_SCRIPT=$(VIREO_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=$* ODB_FILE=$(PLACED) \
			VIREO_FLOORPLAN=$$case/floorplan.tcl > $$log 2>&1; then \
		echo "FAIL $*: the floorplan check passed"; exit 1; \
	elif ! grep -q "^FAIL $$expect:" $$log; then \
		echo "FAIL $*: no $$expect failure in $$log"; exit 1; \
	else \
		echo "PASS $*: refused by $$expect"; \
	fi

# The placement check runs inside global placement. Each of these cases
# spoils the stitched global placement in one way, in a session of its own,
# and names the message of the placement check that must refuse it.
GPL_DB = $(RESULTS)/3_3_place_gp.odb
PLACEMENT_CASES := $(notdir $(wildcard $(VIREO_ROOT)/tests/cases/placement_*))
.PHONY: test-placement $(PLACEMENT_CASES:%=test-%)

$(GPL_DB):
	@echo "$(GPL_DB) is missing: run make gpl first"; exit 1

test-placement: $(PLACEMENT_CASES:%=test-%)
	@test -n "$(PLACEMENT_CASES)" || { echo "FAIL test-placement: no placement cases in tests/cases"; exit 1; }

$(PLACEMENT_CASES:%=test-%): test-%: $(GPL_DB)
	@case=$(VIREO_ROOT)/tests/cases/$*; expect=$$(cat $$case/expect); log=$(WORK_HOME)/$*.log; \
	if $(ORFS_RUN) RUN_SCRIPT=$(VIREO_ROOT)/flow/test_placement.tcl RUN_LOG_NAME_STEM=$* VIREO_CASE=$$case > $$log 2>&1; then \
		echo "FAIL $*: the placement check passed"; exit 1; \
	elif [ -z "$$expect" ] || ! grep -q "$$expect" $$log; then \
		echo "FAIL $*: no $$expect in $$log"; exit 1; \
	else \
		echo "PASS $*: refused with $$expect"; \
	fi

check-modes: $(PLACED)
	@for mode in func shift capture mbist; do \
		$(ORFS_RUN) RUN_SCRIPT=$(VIREO_ROOT)/flow/check_modes.tcl ODB_FILE=$(PLACED) VIREO_MODE=$$mode \
			> $(WORK_HOME)/check_$$mode.log 2>&1 || { tail -20 $(WORK_HOME)/check_$$mode.log; exit 1; }; \
		tail -1 $(WORK_HOME)/check_$$mode.log; \
	done

# Worst setup and hold of every sign-off mode at both corners, one session
# each, on any database before routing (MODES_DB, default the tree's).
MODES_DB ?= $(RESULTS)/4_cts.odb
report-modes:
	@for mode in func shift capture mbist; do for corner in slow fast; do \
		$(ORFS_RUN) RUN_SCRIPT=$(VIREO_ROOT)/flow/report_modes.tcl RUN_LOG_NAME_STEM=report_modes_$${mode}_$${corner} \
			ODB_FILE=$(MODES_DB) $(if $(GUIDES),GUIDES=$(GUIDES)) VIREO_MODE=$$mode VIREO_CORNER=$$corner > /dev/null 2>&1 \
			|| { echo "report-modes failed in $$mode at $$corner"; exit 1; }; \
		sed -n "/^$$mode $$corner /,\$$p" $(WORK_HOME)/logs/ihp-sg13g2/vireo/$(FLOW_VARIANT)/report_modes_$${mode}_$${corner}.log; \
	done; done

timing-place: $(PLACED)
	$(ORFS_RUN) RUN_SCRIPT=$(VIREO_ROOT)/flow/report_placed.tcl ODB_FILE=$(PLACED)

clean:
	rm -rf $(WORK_HOME)/*/ihp-sg13g2/vireo/$(FLOW_VARIANT)

# Runs one ORFS stage on the database already there, without remaking the
# stages before it (make do-cts, do-route, do-finish, do-gds).
do-%:
	$(ORFS) $@
