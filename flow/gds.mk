VIREO_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON_EXE ?= python3

GDS_IN   ?= $(VIREO_ROOT)/build/flow/results/ihp-sg13g2/vireo/eco/6_final.gds
GDS_OUT  ?= $(VIREO_ROOT)/build/gds/vireo.gds
GDS_SEAL  = $(GDS_OUT:.gds=_seal.gds)
GDS_JOBS ?= 4

# The keep-out is placed from the core corner by the floorplan settings.
GDS_CORE    ?= $(shell sed -n 's/^export CORE_AREA *= *//p' $(VIREO_ROOT)/flow/config.mk)
GDS_KEEPOUT ?= $(shell echo 'source $(VIREO_ROOT)/flow/floorplan.tcl; puts "$$keepout_corner $$keepout_size"' | tclsh)

# The seal ring is the kit's PCell, which loads only in a KLayout session
# with the kit's technology and autorun macros.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: gds
gds: $(GDS_OUT)

$(GDS_OUT): $(GDS_IN) $(VIREO_ROOT)/flow/seal_ring.py $(VIREO_ROOT)/flow/metal_fill.py \
		$(VIREO_ROOT)/flow/config.mk $(VIREO_ROOT)/flow/floorplan.tcl
	@mkdir -p $(@D)
	@rm -f $@ $(GDS_SEAL)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(VIREO_ROOT)/flow/seal_ring.py \
		-rd input=$(GDS_IN) -rd output=$(GDS_SEAL) -rd top=vireo > $(@D)/seal_ring.log 2>&1 \
		|| { grep -v Box.destroy $(@D)/seal_ring.log | tail -20; exit 1; }
	@grep -E "^(seal ring|design extent|wrote)" $(@D)/seal_ring.log
	$(PYTHON_EXE) $(VIREO_ROOT)/flow/metal_fill.py --input $(GDS_SEAL) --output $@.part --top vireo \
		--core "$(GDS_CORE)" --keepout "$(GDS_KEEPOUT)" --jobs $(GDS_JOBS) > $(@D)/metal_fill.log 2>&1 \
		|| { tail -20 $(@D)/metal_fill.log; exit 1; }
	@cat $(@D)/metal_fill.log
	mv $@.part $@
