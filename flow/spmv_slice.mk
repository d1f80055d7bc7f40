# spmv_slice flow targets
include flow/common/flow.mk

SLICE_BUILD ?= build/spmv_slice
SLICE_CONFIG = flow/spmv_slice/config.mk
SLICE_RESULTS = $(SLICE_BUILD)/results/asap7/spmv_slice/base
SLICE_THREADS = 8
SLICE_ORFS = $(call orfs,$(SLICE_CONFIG),$(SLICE_BUILD),$(SLICE_THREADS)) $(if $(SLICE_RTL_FILES),SLICE_RTL_FILES='$(SLICE_RTL_FILES)')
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
SLICE_PLACE_SCRIPTS = flow/common/scan_stitch.tcl flow/common/rc.tcl flow/spmv_slice/place_connect.tcl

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

# Stages from the clock tree on read the finishing settings over the placement's
SLICE_FINISH_CONFIG = flow/spmv_slice/finish.mk
SLICE_ORFS_FINISH = $(call orfs,$(SLICE_FINISH_CONFIG),$(SLICE_BUILD),$(SLICE_THREADS)) \
	$(if $(SLICE_RTL_FILES),SLICE_RTL_FILES='$(SLICE_RTL_FILES)')
SLICE_LOGS = $(SLICE_BUILD)/logs/asap7/spmv_slice/base
SLICE_COUNT = openroad -python -no_splash -exit flow/common/cell_count.py
SLICE_FINISH_FILES = $(SLICE_CONFIG) $(SLICE_FINISH_CONFIG) flow/spmv_slice/layout.mk \
	flow/spmv_slice/flow.sdc constraints/spmv_slice.func.sdc flow/spmv_slice/figures.tcl flow/common/rc.tcl

.PHONY: slice-cts slice-grt slice-route slice-final slice-views

# Clock tree, timing repair after it, and the SLVT share
$(SLICE_BUILD)/cts.stamp: $(SLICE_RESULTS)/3_place.odb FORCE
	@$(FLOW_STAMP) $@ --files $(SLICE_RESULTS)/3_place.odb $(SLICE_FINISH_FILES) \
		flow/spmv_slice/cts_pre.tcl flow/spmv_slice/ram_row_nets.tcl flow/spmv_slice/cts_post.tcl --values '$(FLOW_DONT_USE)'

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_BUILD)/cts.stamp
	$(SLICE_ORFS_FINISH) do-cts
	$(SLICE_COUNT) $@ $(SLICE_BUILD)/cts_count.json
	grep -h '^figures' $(SLICE_LOGS)/4_1_cts.log

slice-cts: $(SLICE_RESULTS)/4_cts.odb

# Global route with repair on its parasitics
$(SLICE_BUILD)/grt.stamp: $(SLICE_RESULTS)/4_cts.odb FORCE
	@$(FLOW_STAMP) $@ --files $(SLICE_RESULTS)/4_cts.odb $(SLICE_FINISH_FILES) \
		flow/spmv_slice/grt_pre.tcl flow/spmv_slice/grt_post.tcl --values '$(FLOW_DONT_USE)'

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_BUILD)/grt.stamp
	$(SLICE_ORFS_FINISH) do-grt
	$(SLICE_COUNT) $@ $(SLICE_BUILD)/grt_count.json
	grep -h '^figures\|GRT-0096\|GRT-0118\|GRT-0119' $(SLICE_LOGS)/5_1_grt.log

slice-grt: $(SLICE_RESULTS)/5_1_grt.odb

# Detailed route, its antenna check and filler cells
$(SLICE_BUILD)/route.stamp: $(SLICE_RESULTS)/5_1_grt.odb FORCE
	@$(FLOW_STAMP) $@ --files $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_FINISH_FILES) --values '$(FLOW_DONT_USE)'

$(SLICE_RESULTS)/5_route.odb: $(SLICE_BUILD)/route.stamp
	$(SLICE_ORFS_FINISH) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -h 'DRT-0199\|ANT-0002\|GRT-' $(SLICE_LOGS)/5_2_route.log | tail -n 5

slice-route: $(SLICE_RESULTS)/5_route.odb

# Final database and GDS
$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_ORFS_FINISH) do-finish
	$(SLICE_ORFS_FINISH) do-gds
	FINAL_ODB=$(SLICE_RESULTS)/6_final.odb openroad -no_splash -exit flow/spmv_slice/final_names.tcl
	$(SLICE_COUNT) $(SLICE_RESULTS)/6_final.odb $(SLICE_BUILD)/final_count.json

slice-final: $(SLICE_RESULTS)/6_final.gds

# ECO on the routed slice, as the flow variant eco: the port registers' clock branches
# pulled back to the mean, then slew, capacitance and hold repair on the base slice's
# extracted parasitics, in one session; then, in a session of its own without timing
# data, a detailed route of the nets whose pins changed or moved.
SLICE_ECO_THREADS = 8
SLICE_ECO_RESULTS = $(SLICE_BUILD)/results/asap7/spmv_slice/eco
SLICE_ECO_LOGS = $(SLICE_BUILD)/logs/asap7/spmv_slice/eco
SLICE_ORFS_ECO = $(call orfs,$(SLICE_FINISH_CONFIG),$(SLICE_BUILD),$(SLICE_ECO_THREADS)) FLOW_VARIANT=eco \
	$(if $(SLICE_RTL_FILES),SLICE_RTL_FILES='$(SLICE_RTL_FILES)')
# Offset in ps, margins in percent and ps. Sign-off holds port registers within 58.8 ps
# of the mean clock arrival and slew under 320 ps. The engine's flat timing reads hold
# inside the slice 4 to 6 ps worse than the slice alone, so the final slice keeps at least
# 8 ps at FF; with a hold margin of 10 ps the ECO's session read +10.0 ps and sign-off +6.5 ps
# on the routed ECO (runs/spmv_slice_eco_5.rst), so the margin is 14 ps.
SLICE_ECO_SETTINGS = SLICE_ECO_PORT_OFFSET=30 SLICE_ECO_SLEW_MARGIN=10 SLICE_ECO_CAP_MARGIN=10 \
	SLICE_ECO_HOLD_MARGIN=14 SLICE_ECO_SETUP_MARGIN=30

.PHONY: slice-eco slice-base-views slice-final-result

# Views of one routed database, one OpenROAD session a corner: LEF, Liberty, netlist and SPEF
# $(call slice_views,ORFS,FOLDER,LOGS)
SLICE_VIEW_CORNERS = slow typical fast
slice_views = mkdir -p $(2) && for corner in $(SLICE_VIEW_CORNERS); do \
		$(1) run CORNERS=$$corner SLICE_VIEWS=$(abspath $(2)) \
			RUN_SCRIPT=$(abspath flow/spmv_slice/views.tcl) RUN_LOG_NAME_STEM=7_views_$$corner \
			>/dev/null || exit 1; \
		grep -h '^views' $(3)/7_views_$$corner.log; \
	done

# Parasitics of the base slice for the ECO
SLICE_BASE_VIEWS = $(SLICE_BUILD)/base_views

$(SLICE_BUILD)/base_views.stamp: $(SLICE_RESULTS)/6_final.gds FORCE
	@$(FLOW_STAMP) $@ --files $(SLICE_RESULTS)/6_final.odb $(SLICE_FINISH_FILES) flow/spmv_slice/views.tcl

$(SLICE_BASE_VIEWS)/spmv_slice.lef: $(SLICE_BUILD)/base_views.stamp
	$(call slice_views,$(SLICE_ORFS_FINISH),$(SLICE_BASE_VIEWS),$(SLICE_LOGS))

slice-base-views: $(SLICE_BASE_VIEWS)/spmv_slice.lef

$(SLICE_BUILD)/eco.stamp: $(SLICE_RESULTS)/6_final.gds $(SLICE_BASE_VIEWS)/spmv_slice.lef FORCE
	@$(FLOW_STAMP) $@ --files $(SLICE_RESULTS)/6_final.odb $(SLICE_FINISH_FILES) flow/spmv_slice/eco.tcl flow/common/eco_edit.tcl \
		flow/spmv_slice/eco_route.tcl flow/spmv_slice/final_names.tcl $(SLICE_BASE_VIEWS)/spmv_slice_slow.spef \
		$(SLICE_BASE_VIEWS)/spmv_slice_fast.spef --values '$(FLOW_DONT_USE)' '$(SLICE_ECO_SETTINGS)'

$(SLICE_ECO_RESULTS)/6_0_eco.odb: $(SLICE_BUILD)/eco.stamp
	rm -f $(SLICE_ECO_RESULTS)/6_*
	$(SLICE_ORFS_ECO) run $(SLICE_ECO_SETTINGS) SLICE_ECO_INPUT=$(abspath $(SLICE_RESULTS)/6_final.odb) \
		SLICE_ECO_PARASITICS=$(abspath $(SLICE_BASE_VIEWS)) \
		RUN_SCRIPT=$(abspath flow/spmv_slice/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco >/dev/null \
		|| { tail -n 20 $(SLICE_ECO_LOGS)/6_0_eco.log; exit 1; }
	grep -h '^figures\|^eco:\|RSZ-0' $(SLICE_ECO_LOGS)/6_0_eco.log

# Route the changed nets
$(SLICE_ECO_RESULTS)/6_1_fill.odb: $(SLICE_ECO_RESULTS)/6_0_eco.odb
	$(call eco_route,$(SLICE_ORFS_ECO),$(SLICE_ECO_LOGS))

# Final report, database and GDS of the ECO, then the names stage
$(SLICE_ECO_RESULTS)/6_final.gds: $(SLICE_ECO_RESULTS)/6_1_fill.odb
	$(SLICE_ORFS_ECO) do-6_report
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_final.sdc
	$(SLICE_ORFS_ECO) do-gds
	FINAL_ODB=$(SLICE_ECO_RESULTS)/6_final.odb openroad -no_splash -exit flow/spmv_slice/final_names.tcl
	$(SLICE_COUNT) $(SLICE_ECO_RESULTS)/6_final.odb $(SLICE_BUILD)/eco_count.json

slice-eco: $(SLICE_ECO_RESULTS)/6_final.gds

# The slice's final result: its ECO (eco), or the base route (base) where the ECO is not
# wanted, for example while the engine is still built on the base route's views
SLICE_FINAL ?= eco
SLICE_FINAL_RESULTS = $(SLICE_BUILD)/results/asap7/spmv_slice/$(SLICE_FINAL)
SLICE_FINAL_ORFS = $(if $(filter eco,$(SLICE_FINAL)),$(SLICE_ORFS_ECO),$(SLICE_ORFS_FINISH))
SLICE_FINAL_LOGS = $(if $(filter eco,$(SLICE_FINAL)),$(SLICE_ECO_LOGS),$(SLICE_LOGS))

slice-final-result: $(SLICE_FINAL_RESULTS)/6_final.gds

# Hand-off views of the final result, one OpenROAD session a corner: LEF, Liberty, netlist
# and SPEF
SLICE_VIEWS = $(SLICE_BUILD)/views

$(SLICE_BUILD)/views.stamp: $(SLICE_FINAL_RESULTS)/6_final.gds FORCE
	@$(FLOW_STAMP) $@ --files $(SLICE_FINAL_RESULTS)/6_final.odb $(SLICE_FINISH_FILES) flow/spmv_slice/views.tcl

$(SLICE_VIEWS)/spmv_slice.lef: $(SLICE_BUILD)/views.stamp
	$(call slice_views,$(SLICE_FINAL_ORFS),$(SLICE_VIEWS),$(SLICE_FINAL_LOGS))

slice-views: $(SLICE_VIEWS)/spmv_slice.lef
