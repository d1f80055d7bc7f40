# spmv_engine clock tree, routing and finishing settings
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# Both corners are loaded, so that hold is repaired at FF while setup is repaired at SS.
SLICE_VIEWS = $(patsubst %/,%,$(dir $(ENGINE_SLICE_LEF)))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                        $(SLICE_VIEWS)/spmv_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                        $(SLICE_VIEWS)/spmv_slice_fast.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(SLICE_VIEWS)/spmv_slice.lef
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/rc.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# The tree is built with the clock-port latencies of the slices' views, and the SDC is read
# again once it stands, so that the port delays count from the registers' mean arrival.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 50
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/spmv_engine/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/spmv_engine/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 20

# Routing
# Signals stay on M2 to M7 and cross the slices on M6 and M7. M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export ROUTING_LAYER_ADJUSTMENT = 0.45
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/spmv_engine/pre_global_route.tcl

# Finishing
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/spmv_engine/pre_final_report.tcl
SLICE_GDS ?= $(PROJECT_DIR)/build/spmv_slice/results/asap7/spmv_slice/base/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
