# ECO ON THE ROUTED DATABASE
# Reads 6_final.odb of ECO_WORK, which it never rebuilds, and writes the
# flow variant eco beside it: 6_1_fill.odb from the ECO, then the flow's
# own final report and GDS merge (6_final.odb, .sdc, .def, .v, .spef, .gds)
# and a copy of the scan chain list. The eco variant is the final database:
# the GDS, the views, sign-off and the own checks read it (make final).
ECO_WORK    ?= $(CURDIR)/build/flow
ECO_THREADS ?= 4
FLOW_HOME   ?= /opt/orfs/flow

# A net may take a buffer while its setup slack in the functional mode at
# the slow corner keeps ECO_SETUP_MARGIN (ns). Repaired nets keep
# ECO_ELECTRICAL_MARGIN of each slew and capacitance limit in hand, and
# repaired hold endpoints ECO_HOLD_MARGIN (ns). Paths under ECO_SETUP_TARGET
# (ns) of setup slack at the slow corner get larger cells or lose a buffer;
# the target keeps in hand what a rerouted net can lose against its placement
# estimate. The half-rate registers' mean clock latency is brought within
# ECO_HALF_SKEW (ns) of clk's.
ECO_SETUP_MARGIN      ?= 0.30
ECO_SETUP_TARGET      ?= 0.08
ECO_HALF_SKEW         ?= 0.25
ECO_ELECTRICAL_MARGIN ?= 0.10
ECO_HOLD_MARGIN       ?= 0.05

ECO_FROM   ?= base
ECO_SOURCE  = $(ECO_WORK)/results/ihp-sg13g2/vireo/$(ECO_FROM)
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/vireo/eco
ECO_REPORTS = $(ECO_WORK)/reports/ihp-sg13g2/vireo/eco
ECO_LOGS    = $(ECO_WORK)/logs/ihp-sg13g2/vireo/eco
ECO_MODES   = func shift capture mbist
ECO_CORNERS = slow typ fast
ECO_HOLD_CHANGES = $(foreach mode,$(ECO_MODES),$(ECO_RESULTS)/changes/hold_$(mode).tcl)

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco
ECO_RUN = $(ECO_ORFS) run SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c" ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS)

# One OpenROAD session: $(1) names its log, $(2) is its thread count and
# $(3) holds its settings.
define eco_session
	$(ECO_RUN) NUM_CORES=$(2) RUN_LOG_NAME_STEM=$(1) $(3) > /dev/null 2>&1 || \
		{ grep -h "ERROR\|^Error" $(ECO_LOGS)/$(1).log | tail -5; echo "eco: $(1) failed, see $(ECO_LOGS)/$(1).log"; exit 1; }
endef

.PHONY: eco eco-round eco-measure eco-timing final

# THE FINAL DATABASE
# The ECO runs again when the routed database, an ECO script, the flow
# settings or an ECO setting differs in content from the last ECO run here;
# a file of checksums beside its results records them. Rerouting can push a
# net next to an edit over a limit (run 14: one SRAM address pin at 0.614 ns
# against 0.595 after its neighbours' buffers were sized), so a round whose
# summary fails can be followed by another on its output, up to ECO_ROUNDS,
# each earlier round kept as eco_roundN. One round is the default: in run 25
# the second round's estimate rose from -0.037 to -0.005 ns and the routed
# result fell to -0.074 ns. Misses left after the last round stay in the
# summary, make signoff fails on them, and the sign-off run judges the
# database as it is.
ECO_ROUNDS ?= 1
ECO_INPUTS = $(ECO_SOURCE)/6_final.odb $(ECO_SOURCE)/6_final.sdc $(ECO_SOURCE)/scan_chains.txt \
	$(sort $(wildcard $(CURDIR)/flow/eco*.tcl)) $(CURDIR)/flow/eco.mk $(CURDIR)/flow/config.mk \
	$(CURDIR)/flow/checks.tcl $(CURDIR)/flow/rc.tcl $(sort $(wildcard $(CURDIR)/constraints/*))
ECO_STAMP = $(ECO_RESULTS)/inputs.md5
ECO_EARLIER = $(foreach round,1 2 3 4 5 6 7 8 9,$(addsuffix _round$(round),$(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)))
final: finish
	@sums="$$(md5sum $(ECO_INPUTS) && echo $(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_SETUP_TARGET) $(ECO_HALF_SKEW) $(ECO_ELECTRICAL_MARGIN) $(ECO_HOLD_MARGIN))" || exit 1; \
	if [ -f $(ECO_STAMP) ] && [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$sums" = "$$(cat $(ECO_STAMP))" ]; then \
		echo "eco: the final database is up to date"; \
	else \
		$(MAKE) --no-print-directory eco && echo "$$sums" > $(ECO_STAMP); \
	fi

# Every round. A database with misses left still counts as made.
eco:
	rm -rf $(ECO_EARLIER)
	@from=$(ECO_FROM); round=1; \
	while ! $(MAKE) --no-print-directory eco-round ECO_FROM=$$from; do \
		test -f $(ECO_REPORTS)/summary.txt || exit 1; \
		if [ $$round -ge $(ECO_ROUNDS) ]; then \
			echo "eco: misses remain after $$round rounds, see $(ECO_REPORTS)/summary.txt"; \
			break; \
		fi; \
		echo "eco: round $$round left misses, round $$((round + 1)) runs on its output"; \
		for dir in $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS); do mv $$dir $${dir}_round$$round; done; \
		from=eco_round$$round; \
		round=$$((round + 1)); \
	done
	@test -f $(ECO_RESULTS)/6_final.gds || { echo "eco: $(ECO_RESULTS)/6_final.gds is missing"; exit 1; }

# One round.
eco-round:
	@test -f $(ECO_SOURCE)/6_final.odb || { echo "eco: $(ECO_SOURCE)/6_final.odb is missing"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS)/changes $(ECO_REPORTS) $(ECO_LOGS)
	@date +%s > $(ECO_REPORTS)/start
	$(MAKE) --no-print-directory eco-measure ECO_STATE=before ECO_ODB=$(ECO_SOURCE)/6_final.odb

# Slew and capacitance first, then hold in each mode on top of them.
	@echo "eco: slew, capacitance and fanout"
	@$(call eco_session,eco_electrical,$(ECO_THREADS),RUN_SCRIPT=$(CURDIR)/flow/eco_electrical.tcl \
		ECO_ODB=$(ECO_SOURCE)/6_final.odb ECO_SPEF_DIR=$(ECO_RESULTS)/before \
		ECO_CHANGES=$(ECO_RESULTS)/changes/electrical.tcl \
		ECO_ELECTRICAL_MARGIN=$(ECO_ELECTRICAL_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) \
		ECO_HALF_SKEW=$(ECO_HALF_SKEW))
	@grep -h "FLW-098[1-9]" $(ECO_LOGS)/eco_electrical.log
	@replay=$(ECO_RESULTS)/changes/electrical.tcl; for mode in $(ECO_MODES); do \
		echo "eco: hold in $$mode"; \
		$(call eco_session,eco_hold_$$mode,$(ECO_THREADS),RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl \
			ECO_ODB=$(ECO_SOURCE)/6_final.odb ECO_SPEF_DIR=$(ECO_RESULTS)/before ECO_MODE=$$mode \
			ECO_REPLAY="$$replay" ECO_CHANGES=$(ECO_RESULTS)/changes/hold_$$mode.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)); \
		grep -h "FLW-0994" $(ECO_LOGS)/eco_hold_$$mode.log; \
		replay="$$replay $(ECO_RESULTS)/changes/hold_$$mode.tcl"; \
	done

# Legalization, routing, antennas and fill on the edited database.
	@echo "eco: routing"
	@$(call eco_session,eco_route,$(ECO_THREADS),RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_ODB=$(ECO_SOURCE)/6_final.odb \
		ECO_REPLAY="$(ECO_RESULTS)/changes/electrical.tcl $(ECO_HOLD_CHANGES)" ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb)
	@grep -h "FLW-1000" $(ECO_LOGS)/eco_route.log; grep -h "DRT-0199" $(ECO_LOGS)/eco_route.log | tail -1
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_SOURCE)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) NUM_CORES=$(ECO_THREADS) do-6_report do-gds > $(ECO_LOGS)/eco_finish.log 2>&1 || \
		{ tail -20 $(ECO_LOGS)/eco_finish.log; exit 1; }

	$(MAKE) --no-print-directory eco-measure ECO_STATE=after ECO_ODB=$(ECO_RESULTS)/6_final.odb
	@tclsh $(CURDIR)/flow/eco_summary.tcl $(ECO_RESULTS)/before $(ECO_RESULTS)/after $(ECO_LOGS)/eco_route.log \
		$$(( $$(date +%s) - $$(cat $(ECO_REPORTS)/start) )) > $(ECO_REPORTS)/summary.txt; \
		status=$$?; cat $(ECO_REPORTS)/summary.txt; exit $$status

# MEASUREMENT
# One extraction of ECO_ODB, then every mode at every corner in a session of
# its own, ECO_THREADS of them at a time.
ECO_TIMING = $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),eco-timing-$(mode)-$(corner)))
.PHONY: $(ECO_TIMING)

eco-measure:
	@echo "eco: parasitics and timing, $(ECO_STATE)"
	@mkdir -p $(ECO_RESULTS)/$(ECO_STATE)
	@$(call eco_session,eco_extract_$(ECO_STATE),1,RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
		ECO_ODB=$(ECO_ODB) ECO_SPEF_DIR=$(ECO_RESULTS)/$(ECO_STATE))
	@$(MAKE) --no-print-directory -j $(ECO_THREADS) eco-timing

eco-timing: $(ECO_TIMING)

$(ECO_TIMING): eco-timing-%:
	@$(call eco_session,eco_$(ECO_STATE)_$*,1,RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl ECO_ODB=$(ECO_ODB) \
		ECO_SPEF_DIR=$(ECO_RESULTS)/$(ECO_STATE) ECO_REPORT_DIR=$(ECO_RESULTS)/$(ECO_STATE) \
		ECO_MODE=$(word 1,$(subst -, ,$*)) ECO_CORNER=$(word 2,$(subst -, ,$*)))
