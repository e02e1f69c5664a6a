# HAND-OFF VIEWS
# Written from a routed flow folder and its sealed GDS, which are never
# rebuilt here, then read back by the tools that take them in. VIEWS_WORK
# and VIEWS_GDS point at another run's results.
VIEWS       ?= build/views
VIEWS_WORK  ?= $(CURDIR)/build/flow
VIEWS_GDS   ?= $(GDS_OUT)
VIEWS_ODB    = $(VIEWS_WORK)/results/ihp-sg13g2/vireo/eco/6_final.odb
VIEWS_LOGS   = $(VIEWS_WORK)/logs/ihp-sg13g2/vireo/base
VIEWS_CORNERS = slow typ fast
VIEWS_MODES   = func shift capture mbist
FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8

VIEWS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(VIEWS_WORK) NUM_CORES=$(NUM_CORES) VIEWS_DIR=$(abspath $(VIEWS)) \
	run SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c"

# One session under the flow's settings, which give each corner's Liberty
# list. $(1) names its log, $(2) holds its settings.
define views_session
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=$(1) $(2) > /dev/null 2>&1 || \
		{ grep -h "^FAIL" $(VIEWS_LOGS)/$(1).log || tail -5 $(VIEWS_LOGS)/$(1).log; \
		  echo "views: $(1) failed, see $(VIEWS_LOGS)/$(1).log"; exit 1; }
endef

.PHONY: views-only views-read-back

views-only:
	@test -f $(VIEWS_ODB) || { echo "views: $(VIEWS_ODB) is missing"; exit 1; }
	@test -f $(VIEWS_GDS) || { echo "views: $(VIEWS_GDS) is missing"; exit 1; }
	@mkdir -p $(VIEWS)
	rm -f $(VIEWS)/vireo*
	cp $(VIEWS_GDS) $(VIEWS)/vireo.gds

# The first corner's session also writes the LEF, the netlist and the
# abstract's SDC.
	@abstract=VIEWS_ABSTRACT=1; for corner in $(VIEWS_CORNERS); do \
		echo "views: SPEF and Liberty at $$corner"; \
		$(call views_session,views_$$corner,RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl ODB_FILE=$(VIEWS_ODB) VIREO_CORNER=$$corner $$abstract); \
		grep -h "FLW-1070" $(VIEWS_LOGS)/views_$$corner.log; \
		abstract=; \
	done

	@for mode in $(VIEWS_MODES); do \
		echo "views: SDC of $$mode"; \
		$(call views_session,views_$$mode,RUN_SCRIPT=$(CURDIR)/flow/write_sdc_views.tcl ODB_FILE=$(VIEWS_ODB) VIREO_MODE=$$mode); \
	done

	@$(MAKE) --no-print-directory views-read-back

# Each reader exits non-zero on an error, a warning about the view or a
# missing view. OpenSTA runs under the flow's settings too, for the kit's
# Liberty lists.
views-read-back:
	@sta=$$(command -v sta) || { echo "views: OpenSTA (sta) is not on the path"; exit 1; }; \
	$(call views_session,read_back_lef,RUN_SCRIPT=$(CURDIR)/flow/read_back_lef.tcl); \
	grep -h "^lef:" $(VIEWS_LOGS)/read_back_lef.log; \
	for corner in $(VIEWS_CORNERS); do \
		$(call views_session,read_back_liberty_$$corner,OPENROAD_EXE=$$sta RUN_SCRIPT=$(CURDIR)/flow/read_back_liberty.tcl VIREO_CORNER=$$corner); \
		grep -h "^liberty:" $(VIEWS_LOGS)/read_back_liberty_$$corner.log; \
		$(call views_session,read_back_spef_$$corner,OPENROAD_EXE=$$sta RUN_SCRIPT=$(CURDIR)/flow/read_back_spef.tcl VIREO_CORNER=$$corner); \
		grep -h "^spef:" $(VIEWS_LOGS)/read_back_spef_$$corner.log; \
	done; \
	for mode in $(VIEWS_MODES) abstract; do \
		$(call views_session,read_back_sdc_$$mode,OPENROAD_EXE=$$sta RUN_SCRIPT=$(CURDIR)/flow/read_back_sdc.tcl VIREO_MODE=$$mode); \
		grep -h "^sdc:" $(VIEWS_LOGS)/read_back_sdc_$$mode.log; \
	done
	$(PYTHON_EXE) flow/read_back_gds.py $(VIEWS)/vireo.gds
	@ls $(VIEWS)
