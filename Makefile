PYTHON ?= python3
SIGNOFF ?= signoff
RESULTS = build/flow/results/ihp-sg13g2/vireo/base
FLOW = $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: all model cases bench mutants coverage early \
	ci ci-model-coverage ci-gpl ci-early ci-floorplan \
	synth floorplan gpl place cts grt route finish \
	check-floorplan test-floorplan check-modes timing-place report-modes

all: finish

include tb/gate.mk
include tb/protocol.mk
include flow/checks.mk
include flow/gds.mk
include flow/views.mk
include flow/eco.mk

# MODEL AND EXPECTED DATA
model:
	$(PYTHON) -m unittest model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# SIMULATION
MUTANT_JOBS ?= 6
COVERAGE_JOBS ?= 8

bench:
	$(SIGNOFF) run signoff/vireo.toml --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/vireo.toml --only mutants -j $(MUTANT_JOBS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run signoff/vireo.toml --only lock,design,bench,coverage -j $(COVERAGE_JOBS) --out build/signoff/coverage

# FLOW
synth floorplan gpl place cts grt route finish:
	$(FLOW) $@

check-floorplan test-floorplan check-modes timing-place: place
	$(FLOW) $@

# Estimated timing of every mode before routing (MODES_DB, GUIDES).
report-modes:
	$(FLOW) $@

do-%:
	$(FLOW) $@

# The early run needs the stitched scan chains, which global placement ends
# with.
GPL_DB = $(RESULTS)/3_3_place_gp.odb
EARLY = $(SIGNOFF) run signoff/vireo.toml --early $(GPL_DB) --out build/signoff/early
EARLY_JOBS ?= 8
early: gpl
	$(EARLY) -j $(EARLY_JOBS)

# CI
# The model checks with the bench and coverage, the mutants, the flow to
# global placement and the TopMetal2 space cases run side by side. The early run then runs beside the rest
# of placement. The floorplan checks wait for detailed placement, because
# global placement leaves cells across the keep-out edge and the keep-out
# check refuses them. Each part shares out CI_JOBS threads, and every step
# runs to its end so that ci fails on any failed step.
CI_JOBS ?= 12
at_least_one = $(shell echo $$(( $(1) > 1 ? $(1) : 1 )))
CI_COVERAGE_JOBS ?= 2
CI_MUTANT_JOBS   ?= $(call at_least_one,($(CI_JOBS) + 1) / 3)
CI_FLOW_JOBS     ?= $(call at_least_one,$(CI_JOBS) - $(CI_COVERAGE_JOBS) - $(CI_MUTANT_JOBS))
CI_EARLY_JOBS    ?= $(call at_least_one,$(CI_JOBS) / 2)
CI_PLACE_JOBS    ?= $(call at_least_one,$(CI_JOBS) - $(CI_EARLY_JOBS))
CI_MAKE = $(MAKE) --no-print-directory -k --output-sync=target

ci:
	@echo "ci on $(CI_JOBS) threads: coverage $(CI_COVERAGE_JOBS), mutants $(CI_MUTANT_JOBS), flow $(CI_FLOW_JOBS), then early $(CI_EARLY_JOBS), placement $(CI_PLACE_JOBS)"
	@status=0; \
	$(CI_MAKE) -j 5 ci-model-coverage mutants ci-gpl test-tm2-space MUTANT_JOBS=$(CI_MUTANT_JOBS) || status=1; \
	if [ $(GPL_DB) -nt $(RESULTS)/3_2_place_iop.odb ]; then \
		$(CI_MAKE) -j $$(( $(CI_PLACE_JOBS) + 1 )) ci-early ci-floorplan || status=1; \
	else \
		echo "ci: no stitched global placement, so neither the early run nor the floorplan checks ran"; status=1; \
	fi; \
	exit $$status

# The model checks take one thread for half a minute ahead of the bench.
ci-model-coverage:
	@status=0; \
	$(MAKE) --no-print-directory model || status=1; \
	$(MAKE) --no-print-directory coverage COVERAGE_JOBS=$(CI_COVERAGE_JOBS) || status=1; \
	exit $$status

# ORFS writes a stage's SDC beside its database without a rule of its own,
# so under make -j it stops at a missing 2_1_floorplan.sdc. The flow stages
# therefore run without the job server of ci (MAKEFLAGS emptied), one at a
# time as in a plain make.
ci-gpl:
	MAKEFLAGS= $(FLOW) gpl NUM_CORES=$(CI_FLOW_JOBS)

ci-early:
	$(EARLY) -j $(CI_EARLY_JOBS)

ci-floorplan:
	MAKEFLAGS= $(FLOW) place NUM_CORES=$(CI_PLACE_JOBS)
	$(FLOW) check-floorplan test-floorplan NUM_CORES=1

# HAND-OFF VIEWS
# From the final database, the ECO stage's output (make final).
views: final
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory views-only

# LAYOUT PICTURE
picture: $(GDS_OUT)
	klayout -b -r flow/picture.py -rd input=$(GDS_OUT) -rd output=runs/routed.png

# SIGN-OFF
# Rebuilds every result from the checkout to GDS, then runs the sign-off
# command and the project's own layout and simulation scripts.
# SIGNOFF_FLAGS: --record writes the run's figures to runs/signoff.csv.
# The report by mode names the run by its commit unless REPORT_RUN is given
# (flow/checks.mk).
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --record
OWN_CHECKS = scan-shift four-state scan-capture mbist-march utilization hold-area \
	shift-ir capture-ir mbist-ir em layers tm2-space check-floorplan scan-protocol
signoff: views
	status=0; \
	$(SIGNOFF) run signoff/vireo.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/vireo || status=1; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check EM_WORKLOADS="functional shift capture mbist" || status=1; \
	done; \
	$(MAKE) --no-print-directory report-by-mode REPORT_RUN="$(REPORT_RUN)" || status=1; \
	grep -q "^PASS eco" $(ECO_REPORTS)/summary.txt || { echo "signoff: the ECO summary did not pass"; status=1; }; \
	exit $$status

.PHONY: views picture signoff
