# spmv_slice flow targets
include flow/common/flow.mk

SLICE_BUILD ?= build/spmv_slice
SLICE_CONFIG = flow/spmv_slice/config.mk
SLICE_RESULTS = $(SLICE_BUILD)/results/asap7/spmv_slice/base
SLICE_ORFS = $(call orfs,$(SLICE_CONFIG),$(SLICE_BUILD)) $(if $(SLICE_RTL_FILES),SLICE_RTL_FILES='$(SLICE_RTL_FILES)')
SLICE_RTL = $(or $(SLICE_RTL_FILES),$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/spmv_slice.json))

.PHONY: slice-synth slice-floorplan slice-place slice-timing slice-check slice-check-bad slice-image

# Synthesis
$(SLICE_BUILD)/synth.stamp: FORCE
	@$(FLOW_STAMP) $@ --files $(SLICE_RTL) $(SLICE_CONFIG) flow/spmv_slice/flow.sdc \
		constraints/spmv_slice.func.sdc flow/common/synth.tcl --values '$(FLOW_DONT_USE)'

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_BUILD)/synth.stamp
	rm -f $(SLICE_RESULTS)/1_*
	$(SLICE_ORFS) synth


slice-synth: $(SLICE_RESULTS)/1_synth.odb

# Floorplan: core, pins, scan flops, RAM row, taps and power grid
SLICE_FLOORPLAN_SCRIPTS = flow/spmv_slice/core_size.tcl flow/spmv_slice/pins.tcl \
	flow/common/scan_replace.tcl flow/spmv_slice/macros.tcl flow/common/tapcell.tcl \
	flow/spmv_slice/pdn.tcl flow/common/rc.tcl

$(SLICE_BUILD)/floorplan.stamp: $(SLICE_RESULTS)/1_synth.odb FORCE
	@$(FLOW_STAMP) $@ --files $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_synth.sdc \
		flow/spmv_slice/layout.mk $(SLICE_FLOORPLAN_SCRIPTS) --values '$(FLOW_DONT_USE)'

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_BUILD)/floorplan.stamp
	$(SLICE_ORFS) do-floorplan

slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb

# Placement: global placement, scan stitching, repair and detailed placement
SLICE_PLACE_SCRIPTS = flow/common/scan_stitch.tcl flow/common/rc.tcl

$(SLICE_BUILD)/place.stamp: $(SLICE_RESULTS)/2_floorplan.odb FORCE
	@$(FLOW_STAMP) $@ --files $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/2_floorplan.sdc \
		flow/spmv_slice/layout.mk $(SLICE_PLACE_SCRIPTS) --values '$(FLOW_DONT_USE)'

$(SLICE_RESULTS)/3_place.odb: $(SLICE_BUILD)/place.stamp
	$(SLICE_ORFS) do-place

slice-place: $(SLICE_RESULTS)/3_place.odb

# Placed timing at the slow corner in the functional mode
$(SLICE_BUILD)/timing.stamp: $(SLICE_RESULTS)/3_place.odb FORCE
	@$(FLOW_STAMP) $@ --files $(SLICE_RESULTS)/3_place.odb constraints/spmv_slice.func.sdc \
		flow/common/placed_timing.tcl

$(SLICE_BUILD)/timing_ss.txt: $(SLICE_BUILD)/timing.stamp
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/placed_timing.tcl) RUN_LOG_NAME_STEM=3_6_timing
	cp $(SLICE_BUILD)/reports/asap7/spmv_slice/base/3_timing_ss.txt $@

slice-timing: $(SLICE_BUILD)/timing_ss.txt
	@cat $<

# Floorplan and scan check of the placed slice
SLICE_CHECK = openroad -python -no_splash -exit scripts/check_floorplan.py

slice-check: $(SLICE_RESULTS)/3_place.odb
	$(SLICE_CHECK) $(SLICE_RESULTS)/3_place.odb flow/spmv_slice/layout.mk

# Show that the check fails on a slice with a flipped RAM and a pin on the south edge
slice-check-bad: $(SLICE_RESULTS)/3_place.odb
	SPOIL_IN=$(SLICE_RESULTS)/3_place.odb SPOIL_OUT=$(SLICE_BUILD)/3_place_bad.odb \
		openroad -no_splash -exit tests/cases/floorplan_bad/spoil.tcl
	! $(SLICE_CHECK) $(SLICE_BUILD)/3_place_bad.odb flow/spmv_slice/layout.mk
	@echo "slice-check-bad: the check failed on the spoiled slice, as it must"

# Picture of the placed slice
slice-image: $(SLICE_RESULTS)/3_place.odb
	openroad -python -no_splash -exit flow/common/layout_image.py $< runs/spmv_slice_placed.png
