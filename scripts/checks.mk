# Project checks beside sign-off

CHECKS_BUILD = build/checks
CHECK_ODB = openroad -python -no_splash -exit
CHECK_EXPECT = scripts/expect_failure.sh
CHECK_SLICE_BASE = build/spmv_slice/results/asap7/spmv_slice/base
CHECK_ENGINE_BASE = build/spmv_engine/results/asap7/spmv_engine/base

# Take each level's final database (the final results, SLICE_FINAL and ENGINE_FINAL), else its placed one (the engine's stays in its stage file until
# the tree is built). With none, the final one is named, so that the check fails on it as missing.
check_database = $(firstword $(wildcard $(1)) $(2))
CHECK_SLICE_DB ?= $(call check_database,$(SLICE_FINAL_RESULTS)/6_final.odb $(CHECK_SLICE_BASE)/3_place.odb,\
	$(SLICE_FINAL_RESULTS)/6_final.odb)
CHECK_ENGINE_DB ?= $(call check_database,$(ENGINE_FINAL_RESULTS)/6_final.odb $(CHECK_ENGINE_BASE)/3_place.odb \
	build/spmv_engine/3_5_detail_place.odb,$(ENGINE_FINAL_RESULTS)/6_final.odb)

# Power runs of each level and workload
CHECK_POWER_RUNS = build/signoff
CHECK_WORKLOADS = idle duty40 workload

.PHONY: own-checks own-checks-bad check-scan-slice check-scan-engine check-utilization check-clock-gating \
	check-slvt check-power-ratio check-ram-enables check-scan-bad check-utilization-bad \
	check-clock-gating-bad check-slvt-bad check-power-ratio-bad check-ram-enables-bad power-runs

CHECK_TARGETS = check-scan-slice check-scan-engine check-utilization check-clock-gating check-slvt \
	check-power-ratio check-ram-enables check-flat-timing
CHECK_BAD_TARGETS = check-scan-bad check-utilization-bad check-clock-gating-bad check-slvt-bad \
	check-power-ratio-bad check-ram-enables-bad check-flat-timing-bad

# Run every check, so that one miss does not hide the next, and list the misses at the end
own-checks own-checks-bad:
	@failed=""; \
	for target in $(if $(filter own-checks,$@),$(CHECK_TARGETS),$(CHECK_BAD_TARGETS)); do \
	  echo "$@: make $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL,$$failed"; exit 1; fi; \
	echo "$@: PASS"

# Scan shift through every chain
check-scan-slice:
	python3 scripts/check_scan.py spmv_slice --slice-db $(CHECK_SLICE_DB) --out $(CHECKS_BUILD)/scan_slice

check-scan-engine:
	python3 scripts/check_scan.py spmv_engine --slice-db $(CHECK_SLICE_DB) --engine-db $(CHECK_ENGINE_DB) \
		--out $(CHECKS_BUILD)/scan_engine

check-scan-bad:
	$(CHECK_ODB) tests/checks/scan_bad/spoil.py $(CHECK_SLICE_DB) $(CHECKS_BUILD)/bad/scan.odb
	$(CHECK_EXPECT) $(CHECKS_BUILD)/bad/scan.log 'chains do not shift: .*scan_in' \
		python3 scripts/check_scan.py spmv_slice --slice-db $(CHECKS_BUILD)/bad/scan.odb \
		--out $(CHECKS_BUILD)/scan_bad

# Utilization of both levels
check-utilization:
	$(CHECK_ODB) scripts/check_utilization.py $(CHECK_SLICE_DB) $(CHECK_ENGINE_DB)

check-utilization-bad:
	$(CHECK_ODB) tests/checks/utilization_bad/spoil.py $(CHECK_SLICE_DB) $(CHECKS_BUILD)/bad/utilization.odb
	$(CHECK_EXPECT) $(CHECKS_BUILD)/bad/utilization.log 'MISS spmv_slice utilization .* is outside 54%' \
		$(CHECK_ODB) scripts/check_utilization.py $(CHECKS_BUILD)/bad/utilization.odb

# Clock-gating share and gate levels
check-clock-gating:
	$(CHECK_ODB) scripts/check_clock_gating.py $(CHECK_SLICE_DB) $(CHECK_ENGINE_DB)

check-clock-gating-bad:
	$(CHECK_ODB) tests/checks/clock_gating_bad/spoil.py $(CHECK_SLICE_DB) $(CHECKS_BUILD)/bad/clock_gating.odb
	$(CHECK_EXPECT) $(CHECKS_BUILD)/bad/clock_gating.log 'MISS spmv_slice has lane gates for lanes \[\]' \
		$(CHECK_ODB) scripts/check_clock_gating.py $(CHECKS_BUILD)/bad/clock_gating.odb

# SLVT share of both levels
check-slvt:
	$(CHECK_ODB) scripts/check_slvt.py $(CHECK_SLICE_DB) $(CHECK_ENGINE_DB)

check-slvt-bad:
	$(CHECK_ODB) tests/checks/slvt_bad/spoil.py $(CHECK_SLICE_DB) $(CHECKS_BUILD)/bad/slvt.odb
	$(CHECK_EXPECT) $(CHECKS_BUILD)/bad/slvt.log 'MISS spmv_slice has .*% SLVT cells, above 32%' \
		$(CHECK_ODB) scripts/check_slvt.py $(CHECKS_BUILD)/bad/slvt.odb

# RAM enables in idle cycles and x bank enables without their cause
check-ram-enables:
	scripts/check_ram_enables.sh $(CHECKS_BUILD)/ram_enable

check-ram-enables-bad:
	$(CHECK_EXPECT) $(CHECKS_BUILD)/bad/ram_enable.log 'idle cycles with a RAM enabled, first slice 0 y RAM even' \
		scripts/check_ram_enables.sh $(CHECKS_BUILD)/ram_enable_bad FORCE_RAM_ENABLE

# Power of each level at idle, 40% duty and full load, each workload measured over its own window.
# The sign-off configurations take the workload and its window from [vars].
power-runs:
	for level in spmv_slice spmv_engine; do \
	  for workload in $(CHECK_WORKLOADS); do \
	    $(or $(SIGNOFF),signoff) run signoff/$$level.toml --only power -D workload=$$workload \
	      -D power_from=$${workload}_start_ns -D power_to=$${workload}_end_ns \
	      --out $(CHECK_POWER_RUNS)/$${level}_power_$$workload || exit 1; \
	  done; \
	done

# Standard-cell power ratios of the engine
check-power-ratio:
	python3 scripts/check_power_ratio.py $(CHECK_POWER_RUNS)

check-power-ratio-bad:
	$(CHECK_EXPECT) $(CHECKS_BUILD)/bad/power_ratio.log 'MISS idle standard-cell power is 30.0% of full load' \
		python3 scripts/check_power_ratio.py tests/checks/power_ratio_bad

# Flat timing of the engine with its slices' netlists and SPEFs, at SS and FF in both modes
FLAT_TIMING = python3 scripts/flat_timing.py
FLAT_TIMING_BAD = $(CHECKS_BUILD)/flat_timing_bad
FLAT_SLICE_SPEF ?= $(call check_database,build/spmv_slice/views/spmv_slice_slow.spef \
	$(CHECK_SLICE_BASE)/6_final.spef,build/spmv_slice/views/spmv_slice_slow.spef)

.PHONY: check-flat-timing check-flat-timing-bad

check-flat-timing:
	FLAT_TIMING_ENGINE_RESULTS=$(ENGINE_FINAL_RESULTS) $(FLAT_TIMING) --out $(CHECKS_BUILD)/flat_timing

# Flat timing on a SPEF of another netlist, then on slice parasitics made five times larger
check-flat-timing-bad:
	$(CHECK_EXPECT) $(FLAT_TIMING_BAD)/wrong_netlist.log 'MISS .*drivers are not or partly annotated' \
		$(FLAT_TIMING) --slice-spef tests/checks/flat_timing_bad/wrong_netlist.spef --corners slow \
		--modes func --out $(FLAT_TIMING_BAD)/wrong_netlist
	python3 tests/checks/flat_timing_bad/slow_spef.py $(FLAT_SLICE_SPEF) $(FLAT_TIMING_BAD)/slow.spef
	$(CHECK_EXPECT) $(FLAT_TIMING_BAD)/slow.log 'MISS .*setup worst slack -' \
		$(FLAT_TIMING) --slice-spef $(FLAT_TIMING_BAD)/slow.spef --corners slow --modes func \
		--out $(FLAT_TIMING_BAD)/slow
