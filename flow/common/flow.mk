# Shared flow settings
ifndef FLOW_COMMON_INCLUDED
FLOW_COMMON_INCLUDED = 1

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
FLOW_STAMP = python3 flow/common/stamp.py

# The platform sets DONT_USE_CELLS with '=', so the list must come from the
# command line. DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*

# Run ORFS for one level: $(call orfs,CONFIG,BUILD_FOLDER[,THREADS])
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	NUM_CORES=$(or $(3),$(FLOW_THREADS)) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: FORCE
FORCE:

endif
