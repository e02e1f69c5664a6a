PYTHON ?= python3
SIGNOFF ?= signoff
RESULTS = build/flow/results/ihp-sg13g2/vireo/base
FLOW = $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: all model cases bench mutants coverage early ci \
	synth floorplan gpl place cts grt route finish \
	check-floorplan test-floorplan check-modes timing-place report-modes

all: finish

include tb/gate.mk
include tb/protocol.mk
include flow/checks.mk
include flow/gds.mk
include flow/views.mk

# MODEL AND EXPECTED DATA
model:
	$(PYTHON) -m unittest model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# SIMULATION
bench:
	$(SIGNOFF) run signoff/vireo.toml --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/vireo.toml --only mutants -j 6 --out build/signoff/mutants

coverage:
	$(SIGNOFF) run signoff/vireo.toml --only lock,design,bench,coverage --out build/signoff/coverage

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

early: place
	$(SIGNOFF) run signoff/vireo.toml --early $(RESULTS)/3_place.odb --out build/signoff/early

# CI stops at detailed placement and judges that database.
ci: model coverage mutants early check-floorplan test-floorplan

# HAND-OFF VIEWS
views: finish gds
	$(MAKE) --no-print-directory views-only

# LAYOUT PICTURE
picture: $(GDS_OUT)
	klayout -b -r flow/picture.py -rd input=$(GDS_OUT) -rd output=runs/routed.png

# SIGN-OFF
# Rebuilds every result from the checkout to GDS, then runs the sign-off
# command and the project's own layout and simulation scripts.
# SIGNOFF_FLAGS: --record writes the run's figures to runs/signoff.csv.
# The report by mode names the run by its commit unless REPORT_RUN is given.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --record
REPORT_RUN ?= make signoff of $(shell git rev-parse --short HEAD)
OWN_CHECKS = scan-shift four-state scan-capture mbist-march utilization hold-area \
	shift-ir capture-ir mbist-ir em layers check-floorplan scan-protocol
signoff: views
	status=0; \
	$(SIGNOFF) run signoff/vireo.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/vireo || status=1; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check EM_WORKLOADS="functional shift capture mbist" || status=1; \
	done; \
	$(MAKE) --no-print-directory report-by-mode REPORT_RUN="$(REPORT_RUN)" || status=1; \
	exit $$status

.PHONY: views picture signoff
