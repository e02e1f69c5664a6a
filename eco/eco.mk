# RELEASE 1.1: FUNCTIONAL ECO ON RELEASE 1.0
# Release 1.0's sources stay as they are. The patch is applied to a copy in
# ECO11_SRC, which is synthesized with the release's settings; the changed
# registers' cones are then copied into release 1.0's final database, which is
# routed again where they touch it and repaired by the release's closing ECO.
ECO11_DIR   ?= $(CURDIR)/build/eco11
ECO11_SRC    = $(ECO11_DIR)/src
ECO11_PATCH  = $(CURDIR)/eco/release_1_1.patch
ECO11_COPY   = rtl model tb tests design.json
ECO11_SYNTH  = $(ECO11_DIR)/synth
ECO11_WORK   = $(ECO11_DIR)/work
ECO11_NEW    = $(ECO11_SYNTH)/results/ihp-sg13g2/vireo/base/1_2_yosys.v
ECO11_OLD    = $(CURDIR)/build/flow/results/ihp-sg13g2/vireo/base/1_2_yosys.v
ECO11_START  = $(CURDIR)/build/flow/results/ihp-sg13g2/vireo/eco
ECO11_EDIT   = $(ECO11_WORK)/results/ihp-sg13g2/vireo/base
ECO11_FINAL  = $(ECO11_WORK)/results/ihp-sg13g2/vireo/eco
ECO11_LOGS   = $(ECO11_WORK)/logs/ihp-sg13g2/vireo/base
ECO11_THREADS ?= 12
# A release net joins the new logic only if it is at most this many logic
# levels deeper than the new net it stands for (eco/cones.py --depth-slack).
ECO11_DEPTH_SLACK ?= 0
# Cuts (eco/cones.py --cut NET=FUNCTION): release nets of FUNCTION give
# their loads to the patched netlist's NET, and the release logic behind
# them is kept instead of copied. None by default. Tried in run 21: the
# profile generator's clear of the acceleration state (180 or so registers)
# as one cut, with the patch keeping that clear and the tests it is made of
# by name (trial 27), and with the floor register's loads moved to the
# floor that the segment end picks as well (trial 28). Both cut as
# intended, but setup at placement came out worse than without cuts (-1.312
# and -3.502 ns against -0.495; runs/21_release_1_1_pulse_sum.rst).
ECO11_CUTS ?=
# Setup margin (ns) of the repair of the copied cones on placement
# parasitics, ahead of their routing and the closing ECO.
ECO11_SETUP_MARGIN ?= 0.25
# Longest wire (um) of a net of the copied cones after that repair.
ECO11_WIRE_LENGTH ?= 300
# 1: release cells other than registers and the clock network give way to
# the repair's cells in its legalization.
ECO11_YIELD ?= 1
# Rounds of setup repair, each legalized.
ECO11_ROUNDS ?= 2
# 1: strings of three or more rebuffer cells that the repair leaves are
# removed after each round.
ECO11_STRINGS ?= 1
# A new cell that drives only release registers is put at their centre:
# 1 after the global placement of the new cells, 2 before it and held, 0 not.
ECO11_PULL_ENDS ?= 1
# Levels of single-load cells pulled along behind each cone end, the end
# itself being level 1 (eco/place.tcl).
ECO11_PULL_DEPTH ?= 1
# 1: release logic cells that drive a net of at most ECO11_FREE_FANOUT pins
# which a new cell reads are placed again with the new cells (eco/place.tcl).
ECO11_FREE_NEIGHBOURS ?= 0
ECO11_FREE_FANOUT ?= 16
# 1: each repair round after the first starts by giving a buffer to the
# drivers on paths under the repair's margin whose stage takes more than
# ECO11_DRIVER_DELAY (ns) into more than ECO11_DRIVER_CAP (fF) (eco/place.tcl).
# Tried in run 23 (trial 34, at 0.35 ns and 25 fF): -0.641 ns after round 2
# against -0.495 without; off.
ECO11_DRIVER_BUFFERS ?= 0
# 1: fanout trees of the electrical repair deeper than their loads need are
# built again, balanced by place (eco/place.tcl, eco/trees.tcl). Tried in
# run 23 (trial 36): -0.807 ns after round 2, -1.089 once routed; off.
ECO11_TREES ?= 0
# The limits of a weak driver, for eco/place.tcl and eco/drivers.tcl.
ECO11_DRIVER_DELAY ?= 0.25
ECO11_DRIVER_CAP ?= 15
ECO11_LIB    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO11_GDS    = $(ECO11_DIR)/gds/vireo.gds

.PHONY: eco11-src eco11-synth eco11-cones eco11-edit eco11 eco11-frozen eco11-gds eco11-views eco11-bench eco11-bench-r10 \
	eco11-signoff eco11-own eco11-report eco11-release eco11-picture eco11-place eco11-route eco11-setup eco11-drivers eco11-hold eco11-antennas eco11-finish

# PATCHED COPY
# Made again whenever the patch or a copied source differs in content from
# the copy's record.
eco11-src:
	@sums="$$(cd $(CURDIR) && find $(ECO11_COPY) -type f | sort | xargs md5sum && md5sum eco/release_1_1.patch)"; \
	if [ -f $(ECO11_SRC)/.sources.md5 ] && [ "$$sums" = "$$(cat $(ECO11_SRC)/.sources.md5)" ]; then \
		echo "eco11: the patched copy is up to date"; \
	else \
		rm -rf $(ECO11_SRC) && mkdir -p $(ECO11_SRC) && cp -a $(ECO11_COPY) $(ECO11_SRC)/ && \
		patch -d $(ECO11_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO11_PATCH) && \
		sed -e 's#"\(rtl\|tb\|tests\|model\)/#"build/eco11/src/\1/#' \
			-e 's#"\(+test=[a-z_0-9]*\)"#"\1 +cases=build/eco11/src/tests/cases"#' \
			$(ECO11_SRC)/design.json > $(ECO11_DIR)/design.json && \
		sed -e 's#"build/eco11/src/rtl/#"rtl/#' $(ECO11_DIR)/design.json > $(ECO11_DIR)/design_r10.json && \
		echo "$$sums" > $(ECO11_SRC)/.sources.md5 && echo "eco11: patch applied to a new copy"; \
	fi
	@test -f $(ECO11_DIR)/frozen.toml || printf '%s\n' '[frozen]' 'except = []' \
		'reason = "no ECO database has been compared with release 1.0 yet (make eco11-frozen)"' > $(ECO11_DIR)/frozen.toml

# SYNTHESIS
eco11-synth: eco11-src
	$(FLOW) synth WORK_HOME=$(ECO11_SYNTH) VIREO_RTL=$(ECO11_SRC)/rtl

# CONES
# Both netlists flattened as the database is, as Yosys JSON, and the edit
# script that eco/cones.py writes from them.
# The I/O and SRAM views give the pin directions of the pads and macros.
ECO11_SRAM_LIBS = $(foreach size,64 32 16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x$(size)_c2_bm_bist_typ_1p20V_25C.lib)
ECO11_IO_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
ECO11_READ_LIBS = $(foreach lib,$(ECO11_LIB) $(ECO11_IO_LIB) $(ECO11_SRAM_LIBS),read_liberty -lib $(lib);)
ECO11_FLATTEN = hierarchy -top vireo; setattr -mod -unset keep_hierarchy; flatten -separator /
eco11-cones: eco11-synth
	@mkdir -p $(ECO11_DIR)/cones
	yosys -q -p "$(ECO11_READ_LIBS) read_verilog $(ECO11_OLD); $(ECO11_FLATTEN); write_json $(ECO11_DIR)/cones/release.json"
	yosys -q -p "$(ECO11_READ_LIBS) read_verilog $(ECO11_NEW); $(ECO11_FLATTEN); write_json $(ECO11_DIR)/cones/patched.json"
	$(PYTHON) eco/cones.py --old $(ECO11_DIR)/cones/release.json --new $(ECO11_DIR)/cones/patched.json \
		--liberty $(ECO11_LIB) --rare 16 --depth-slack $(ECO11_DEPTH_SLACK) $(foreach cut,$(ECO11_CUTS),--cut '$(cut)') \
		--jobs $(ECO11_THREADS) --tcl $(ECO11_DIR)/cones/cones.tcl --report $(ECO11_DIR)/cones/cones.txt

# EDIT, REPAIR AND ROUTING
# eco/place.tcl runs the edit (eco/functional.tcl) on release 1.0's final
# database, legalizes the new cells with every other cell locked, repairs
# the copied cones for slew, capacitance, fanout and setup, and removes the
# wires of the nets it touched (6_1_placed.odb). eco/route.tcl routes those
# nets by a plain global route and the detailed router (6_1_routed.odb).
# Antennas and fill follow in a session of their own, then the flow's final
# report. Each stage reads the database of the one before, so a stage can be
# run again alone.
ECO11_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ECO11_WORK) FLOW_VARIANT=base
ECO11_RUN = $(ECO11_ORFS) run SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c" NUM_CORES=$(ECO11_THREADS) \
	ECO_REPORTS=$(ECO11_WORK)/reports/ihp-sg13g2/vireo/base
# $(1) names the session's log, $(2) holds its settings.
define eco11_session
	$(ECO11_RUN) RUN_LOG_NAME_STEM=$(1) $(2) > /dev/null 2>&1 || \
		{ grep -h "ERROR\|^Error" $(ECO11_LOGS)/$(1).log | tail -5; echo "eco11: $(1) failed, see $(ECO11_LOGS)/$(1).log"; exit 1; }
endef
eco11-edit: eco11-cones
	@test -f $(ECO11_START)/6_final.odb || { echo "eco11: release 1.0's final database $(ECO11_START)/6_final.odb is missing (make final)"; exit 1; }
	rm -rf $(ECO11_EDIT) $(ECO11_LOGS) $(ECO11_WORK)/reports/ihp-sg13g2/vireo/base
	mkdir -p $(ECO11_EDIT) $(ECO11_LOGS) $(ECO11_WORK)/reports/ihp-sg13g2/vireo/base
	$(MAKE) --no-print-directory eco11-place
	$(MAKE) --no-print-directory eco11-route
	$(if $(filter 1,$(ECO11_SETUP)),$(MAKE) --no-print-directory eco11-setup)
	$(if $(filter 1,$(ECO11_DRIVERS)),$(MAKE) --no-print-directory eco11-drivers)
	$(if $(filter 1,$(ECO11_HOLD)),$(MAKE) --no-print-directory eco11-hold)
	$(MAKE) --no-print-directory eco11-antennas
	$(MAKE) --no-print-directory eco11-finish

eco11-place:
	$(call eco11_session,eco11_place,RUN_SCRIPT=$(CURDIR)/eco/place.tcl ECO_ODB=$(ECO11_START)/6_final.odb \
		ECO_REPLAY=$(CURDIR)/eco/functional.tcl ECO11_CONES=$(ECO11_DIR)/cones/cones.tcl \
		ECO11_SETUP_MARGIN=$(ECO11_SETUP_MARGIN) ECO11_WIRE_LENGTH=$(ECO11_WIRE_LENGTH) ECO11_YIELD=$(ECO11_YIELD) ECO11_ROUNDS=$(ECO11_ROUNDS) ECO11_PULL_ENDS=$(ECO11_PULL_ENDS) ECO11_STRINGS=$(ECO11_STRINGS) \
		ECO11_FREE_NEIGHBOURS=$(ECO11_FREE_NEIGHBOURS) ECO11_FREE_FANOUT=$(ECO11_FREE_FANOUT) ECO11_PULL_DEPTH=$(ECO11_PULL_DEPTH) \
		ECO11_DRIVER_BUFFERS=$(ECO11_DRIVER_BUFFERS) ECO11_TREES=$(ECO11_TREES) ECO11_DRIVER_DELAY=$(ECO11_DRIVER_DELAY) ECO11_DRIVER_CAP=$(ECO11_DRIVER_CAP) \
		ECO_OUT=$(ECO11_EDIT)/6_1_placed.odb)
	@grep -h "FLW-10[012][0-9]\|FLW-110[0-9]" $(ECO11_LOGS)/eco11_place.log

eco11-route:
	$(call eco11_session,eco11_route,RUN_SCRIPT=$(CURDIR)/eco/route.tcl ECO_ODB=$(ECO11_EDIT)/6_1_placed.odb \
		ECO_OUT=$(ECO11_EDIT)/6_1_routed.odb)
	@grep -h "DRT-0199" $(ECO11_LOGS)/eco11_route.log | tail -1

# SETUP REPAIR OF THE ROUTED EDIT
# eco/setup.tcl: setup repair with every move of repair_timing on an
# extraction of the routed edit (slow corner, func), up to
# ECO11_ROUTED_MARGIN (ns), and the incremental routing of what it changed,
# into 6_1_setup.odb. Off by default (ECO11_SETUP = 0): in run 22 the
# round read -0.738 ns on the routed edit and -0.531 ns after sizing 63 cells
# and swapping 70 pins on placement estimates, but -0.770 ns on the
# extraction once the 264 nets it touched were routed again.
ECO11_SETUP ?= 0
ECO11_ROUTED_MARGIN ?= 0.1
ECO11_ROUTED_SEQUENCE ?= sizeup,swap
ECO11_SETUP_DIR = $(ECO11_EDIT)/setup
ECO11_ROUTED_EDIT = $(ECO11_EDIT)/$(if $(filter 1,$(ECO11_SETUP)),6_1_setup.odb,6_1_routed.odb)
ECO11_REPAIRED = $(if $(filter 1,$(ECO11_DRIVERS)),$(ECO11_EDIT)/6_1_drivers.odb,$(ECO11_ROUTED_EDIT))
eco11-setup:
	rm -rf $(ECO11_SETUP_DIR)
	mkdir -p $(ECO11_SETUP_DIR)
	$(call eco11_session,eco11_setup_extract,RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
		ECO_ODB=$(ECO11_EDIT)/6_1_routed.odb ECO_SPEF_DIR=$(ECO11_SETUP_DIR))
	$(call eco11_session,eco11_setup,RUN_SCRIPT=$(CURDIR)/eco/setup.tcl ECO_ODB=$(ECO11_EDIT)/6_1_routed.odb \
		ECO_SPEF_DIR=$(ECO11_SETUP_DIR) ECO11_ROUTED_MARGIN=$(ECO11_ROUTED_MARGIN) \
		ECO11_ROUTED_SEQUENCE=$(ECO11_ROUTED_SEQUENCE) ECO_OUT=$(ECO11_EDIT)/6_1_setup.odb)
	@grep -h "FLW-114[0-9]" $(ECO11_LOGS)/eco11_setup.log; grep -h "DRT-0199" $(ECO11_LOGS)/eco11_setup.log | tail -1

# WEAK DRIVERS OF LONG NETS ON THE ROUTED EDIT
# eco/drivers.tcl on an extraction of the routed edit (slow corner, func):
# ECO11_DRIVER_ROUNDS rounds, each giving a buffer to the drivers on paths
# under ECO11_DRIVER_MARGIN (ns) whose stage takes more than
# ECO11_DRIVER_DELAY (ns) into more than ECO11_DRIVER_CAP (fF); then
# eco/route.tcl routes the nets they split (6_1_drivers.odb). On in run 23
# (trial 39): the routed edit of trial 30 went from -0.738 to -0.510 ns at
# the slow corner in func once routed again, with 172 buffers. The fanout
# trees built again in the same stage (ECO11_DRIVER_TREES = 1, trial 42)
# estimated -0.245 ns but read -0.708 ns once routed, and are left off.
ECO11_DRIVERS ?= 1
ECO11_DRIVER_ROUNDS ?= 3
ECO11_DRIVER_MARGIN ?= 0.3
# 1: the fanout trees on those paths are first built again, balanced
# (eco/trees.tcl).
ECO11_DRIVER_TREES ?= 0
ECO11_DRIVERS_DIR = $(ECO11_EDIT)/drivers
eco11-drivers:
	rm -rf $(ECO11_DRIVERS_DIR)
	mkdir -p $(ECO11_DRIVERS_DIR)
	$(call eco11_session,eco11_drivers_extract,RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
		ECO_ODB=$(ECO11_ROUTED_EDIT) ECO_SPEF_DIR=$(ECO11_DRIVERS_DIR))
	$(call eco11_session,eco11_drivers,RUN_SCRIPT=$(CURDIR)/eco/drivers.tcl ECO_ODB=$(ECO11_ROUTED_EDIT) \
		ECO_SPEF_DIR=$(ECO11_DRIVERS_DIR) ECO11_DRIVER_ROUNDS=$(ECO11_DRIVER_ROUNDS) ECO11_DRIVER_MARGIN=$(ECO11_DRIVER_MARGIN) ECO11_DRIVER_TREES=$(ECO11_DRIVER_TREES) \
		ECO11_DRIVER_DELAY=$(ECO11_DRIVER_DELAY) ECO11_DRIVER_CAP=$(ECO11_DRIVER_CAP) ECO_OUT=$(ECO11_EDIT)/6_1_drivers_placed.odb)
	@grep -h "FLW-115[0-9]\|FLW-1024" $(ECO11_LOGS)/eco11_drivers.log
	$(call eco11_session,eco11_drivers_route,RUN_SCRIPT=$(CURDIR)/eco/route.tcl \
		ECO_ODB=$(ECO11_EDIT)/6_1_drivers_placed.odb ECO_OUT=$(ECO11_EDIT)/6_1_drivers.odb)
	@grep -h "DRT-0199" $(ECO11_LOGS)/eco11_drivers_route.log | tail -1

# HOLD MARGIN
# eco/hold.tcl on an extraction of the routed edit: the endpoints from zero
# to ECO11_HOLD_TARGET (ns) of hold slack at the fast corner in a mode get
# the smallest delay cell, except those under ECO11_HOLD_GUARD (ns) of setup
# slack at the slow corner in any mode. The closing ECO repairs only endpoints under
# zero, and release 1.0's thinnest hold endpoint kept +0.006 ns, so the
# rerouting around the edit could take it under release 1.0's figure (run
# 21: +0.0054 ns). eco11-antennas replays the delay cells and routes them.
# ECO11_HOLD = 0 leaves the stage out.
ECO11_HOLD ?= 1
ECO11_HOLD_TARGET ?= 0.02
ECO11_HOLD_GUARD ?= 0.6
ECO11_HOLD_DIR = $(ECO11_EDIT)/hold
ECO11_HOLD_MODES = func shift capture mbist
ECO11_HOLD_CHANGES = $(foreach mode,$(ECO11_HOLD_MODES),$(ECO11_HOLD_DIR)/hold_$(mode).tcl)
ECO11_HOLD_GUARDS = $(foreach mode,$(ECO11_HOLD_MODES),$(ECO11_HOLD_DIR)/guard_$(mode).txt)
eco11-hold:
	rm -rf $(ECO11_HOLD_DIR)
	mkdir -p $(ECO11_HOLD_DIR)
	$(call eco11_session,eco11_hold_extract,RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
		ECO_ODB=$(ECO11_REPAIRED) ECO_SPEF_DIR=$(ECO11_HOLD_DIR))
	@for mode in $(ECO11_HOLD_MODES); do \
		$(call eco11_session,eco11_guard_$$mode,RUN_SCRIPT=$(CURDIR)/eco/hold.tcl ECO11_HOLD_STEP=guard ECO_MODE=$$mode \
			ECO_ODB=$(ECO11_REPAIRED) ECO_SPEF_DIR=$(ECO11_HOLD_DIR) \
			ECO11_HOLD_GUARD=$(ECO11_HOLD_GUARD) ECO11_HOLD_GUARD_FILE=$(ECO11_HOLD_DIR)/guard_$$mode.txt); \
		grep -h "FLW-1132" $(ECO11_LOGS)/eco11_guard_$$mode.log; \
	done
	@replay=; for mode in $(ECO11_HOLD_MODES); do \
		$(call eco11_session,eco11_hold_$$mode,RUN_SCRIPT=$(CURDIR)/eco/hold.tcl ECO11_HOLD_STEP=hold ECO_MODE=$$mode \
			ECO_ODB=$(ECO11_REPAIRED) ECO_SPEF_DIR=$(ECO11_HOLD_DIR) ECO_REPLAY="$$replay" \
			ECO_CHANGES=$(ECO11_HOLD_DIR)/hold_$$mode.tcl ECO11_HOLD_TARGET=$(ECO11_HOLD_TARGET) \
			ECO11_HOLD_GUARD_FILES="$(ECO11_HOLD_GUARDS)"); \
		grep -h "FLW-113[67]" $(ECO11_LOGS)/eco11_hold_$$mode.log; \
		replay="$$replay $(ECO11_HOLD_DIR)/hold_$$mode.tcl"; \
	done

# Antennas and fill, in a session of their own on the routed edit, after
# the delay cells of the hold margin.
eco11-antennas:
	$(call eco11_session,eco11_antennas,RUN_SCRIPT=$(CURDIR)/eco/antennas.tcl ECO_ROUTED=$(ECO11_REPAIRED) \
		ECO11_HOLD_REPLAY="$(if $(filter 1,$(ECO11_HOLD)),$(ECO11_HOLD_CHANGES))" ECO_OUT=$(ECO11_EDIT)/6_1_fill.odb)
	@grep -h "FLW-112[0-9]" $(ECO11_LOGS)/eco11_antennas.log

# The flow's final report and GDS merge of the edited database.
eco11-finish:
	cp $(ECO11_START)/6_final.sdc $(ECO11_EDIT)/6_1_fill.sdc
	cp $(ECO11_START)/6_final.sdc $(ECO11_EDIT)/6_final.sdc
	cp $(ECO11_START)/scan_chains.txt $(ECO11_EDIT)/scan_chains.txt
	$(ECO11_ORFS) NUM_CORES=$(ECO11_THREADS) do-6_report do-gds > $(ECO11_LOGS)/eco11_finish.log 2>&1 || \
		{ tail -20 $(ECO11_LOGS)/eco11_finish.log; exit 1; }

# REPAIR
# The release's closing ECO, unchanged, on the edited database: slew and
# capacitance, hold in each mode, setup by sizing, incremental routing and
# the final GDS, into the eco variant of ECO11_WORK.
eco11: eco11-edit
	$(MAKE) --no-print-directory eco ECO_WORK=$(ECO11_WORK) ECO_THREADS=$(ECO11_THREADS)

# FROZEN TABLE
# The start cells that the ECO removed or moved, for the [frozen] table of
# signoff/vireo_eco.toml. Fill and diode cells are left out: the
# check does not count them, and listed they fail it as names that match
# no change (run 20: the 13,751 fill cells and one diode).
ECO11_CELLS = CELLS_ODB=$(1) CELLS_OUT=$(2) openroad -no_init -no_splash -exit $(CURDIR)/eco/list_cells.tcl > /dev/null
eco11-frozen:
	$(call ECO11_CELLS,$(ECO11_START)/6_final.odb,$(ECO11_DIR)/cells_start.txt)
	$(call ECO11_CELLS,$(ECO11_FINAL)/6_final.odb,$(ECO11_DIR)/cells_final.txt)
	$(PYTHON) eco/frozen.py --start $(ECO11_DIR)/cells_start.txt --final $(ECO11_DIR)/cells_final.txt \
		--physical 'sg13g2_fill_*' sg13g2_antennanp --out $(ECO11_DIR)/frozen.toml

# PICTURE
# Where the placed edit's cells are, against release 1.0's final database:
# runs/eco11_placed.png, made by eco/picture.py.
eco11-picture:
	$(call ECO11_CELLS,$(ECO11_START)/6_final.odb,$(ECO11_DIR)/cells_start.txt)
	$(call ECO11_CELLS,$(ECO11_EDIT)/6_1_placed.odb,$(ECO11_DIR)/cells_placed.txt)
	klayout -b -r eco/picture.py -rd start=$(ECO11_DIR)/cells_start.txt -rd final=$(ECO11_DIR)/cells_placed.txt \
		-rd output=runs/eco11_placed.png

eco11-gds:
	$(MAKE) --no-print-directory gds GDS_IN=$(ECO11_FINAL)/6_final.gds GDS_OUT=$(ECO11_GDS)

eco11-views:
	$(MAKE) --no-print-directory views-only VIEWS=$(ECO11_DIR)/views VIEWS_WORK=$(ECO11_WORK) VIEWS_GDS=$(ECO11_GDS)

# BENCH
# The patched bench on the patched RTL, and the same bench on release 1.0's
# RTL, where the new cases must fail.
eco11-bench: eco11-src
	$(SIGNOFF) run signoff/vireo_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco11_bench

eco11-bench-r10: eco11-src
	$(SIGNOFF) run signoff/vireo_eco.toml -D design_file=design_r10.json --only design,bench -j $(SIGNOFF_JOBS) \
		--out build/signoff/eco11_bench_r10

# SIGN-OFF
# The ECO database is judged as release 1.0's: the sign-off run of
# signoff/vireo_eco.toml, then every own check on the same database, with
# the report by mode written from both. ECO11_REPORT_RUN names the run.
ECO11_SIGNOFF = build/signoff/vireo_eco
# The scan protocol's reference is the patched RTL.
ECO11_OWN = ODB=$(ECO11_FINAL)/6_final.odb PLACED=$(ECO11_FINAL)/6_final.odb GATE_RESULTS=$(ECO11_FINAL) GATE_DIR=$(ECO11_DIR)/gatesim \
	POWER_DIR=$(ECO11_DIR)/power FUNC_IR=$(ECO11_SIGNOFF)/ir SCAN_VCD=$(ECO11_DIR)/gatesim/scan_shift.vcd \
	SHIFT_VCD=$(ECO11_DIR)/gatesim/scan_shift.vcd PROTOCOL_RTL="$(sort $(wildcard $(ECO11_SRC)/rtl/*.v))" \
	EM_WORKLOADS="functional shift capture mbist"
ECO11_REPORT_RUN ?= $(if $(REPORT_COMMIT),make eco11-signoff of $(REPORT_COMMIT))
eco11-signoff:
	status=0; \
	$(SIGNOFF) run signoff/vireo_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO11_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory eco11-own || status=1; \
	$(MAKE) --no-print-directory eco11-report || status=1; \
	exit $$status

# Release 1.1's report by mode, from its sign-off run and own checks, beside
# release 1.0's (doc/report_by_mode.rst, which make signoff writes).
ECO11_REPORT = doc/report_by_mode_1_1.rst
eco11-report:
	@test -n "$(ECO11_REPORT_RUN)" || { echo "eco11-report FAIL: ECO11_REPORT_RUN names no run, for example ECO11_REPORT_RUN='run 22'"; exit 1; }
	$(PYTHON) eco/report_by_mode.py --start build/flow/results/ihp-sg13g2/vireo/eco/6_final.odb \
		--signoff $(ECO11_SIGNOFF) --power $(ECO11_DIR)/power \
		--run "$(ECO11_REPORT_RUN)" --out $(ECO11_REPORT)
	sed -i -e '1s/generated by make report-by-mode (flow/generated by make eco11-report (eco/' \
		-e '3s/^Report by mode$$/Report by mode, release 1.1/' -e '4s/^==============$$/===========================/' $(ECO11_REPORT)
	@sed -n '3p' $(ECO11_REPORT) | grep -qx 'Report by mode, release 1.1' || { echo "eco11-report FAIL: no title in $(ECO11_REPORT)"; exit 1; }

# The own checks alone; em reads the sign-off run's functional currents.
eco11-own:
	@status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(ECO11_OWN) || status=1; \
	done; \
	exit $$status

# RELEASE 1.1 FROM A CLEAN CHECKOUT
# Release 1.0's final database first (make final, as make signoff builds
# it), then every step of the ECO and its sign-off.
eco11-release:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco11
	$(MAKE) --no-print-directory eco11-frozen
	$(MAKE) --no-print-directory eco11-gds
	$(MAKE) --no-print-directory eco11-views
	$(MAKE) --no-print-directory eco11-signoff
