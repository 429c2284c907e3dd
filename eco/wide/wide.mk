# Release 2.0: the 32-delay derivative, a new layout of both levels at a larger outline

WIDE_DIR := build/wide
WIDE_SRC := $(WIDE_DIR)/src
WIDE_CHANNEL_DIR := $(WIDE_DIR)/acq_channel
WIDE_TOP_DIR := $(WIDE_DIR)/wareham_acq
WIDE_PATCHES := $(RF_PATCHES) eco/wide/rtl.patch $(wildcard eco/wide/bench.patch)
WIDE_COPIED := $(LP_COPIED)
WIDE_COPIED_FILES := $(LP_COPIED_FILES)
WIDE_CASES := tests/cases/wide

.PHONY: wide-patches wide-check-patches wide-synth layout-channel-wide layout-top-wide layout-wide \
	global-place-channel-wide early-channel-wide layout-figures-wide

# Patched copy: the release 1.4 sources (release 1.1's with the gating and flag patches), then this change
$(WIDE_SRC)/applied: $(WIDE_PATCHES) $(WIDE_COPIED_FILES) | build
	@echo "applying $(WIDE_PATCHES) to $(WIDE_SRC)"
	@rm -rf $(WIDE_SRC) && mkdir -p $(WIDE_SRC)
	@cp -r $(WIDE_COPIED) $(WIDE_SRC)/
	@for patch in $(WIDE_PATCHES); do \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(WIDE_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

# Design files of both levels, reading the derivative's cases; the partition runs the top's bench runs
$(WIDE_DIR)/design.json: $(WIDE_SRC)/applied eco/low_power/design_json.py
	python3 eco/low_power/design_json.py $(WIDE_SRC)/design.json --prefix $(WIDE_SRC) --cases $(WIDE_SRC)/$(WIDE_CASES) --out $@

$(WIDE_DIR)/acq_channel.json: $(WIDE_DIR)/design.json eco/low_power/design_json.py
	python3 eco/low_power/design_json.py $(WIDE_SRC)/designs/acq_channel.json --prefix $(WIDE_SRC) --runs-from $(WIDE_DIR)/design.json --out $@

wide-patches: $(WIDE_DIR)/design.json $(WIDE_DIR)/acq_channel.json

# The patches must apply in turn to a clean checkout without offset or fuzz
wide-check-patches:
	@rm -rf $(WIDE_DIR)/patch_check && mkdir -p $(WIDE_DIR)/patch_check
	@cp -r $(WIDE_COPIED) $(WIDE_DIR)/patch_check/
	@for patch in $(WIDE_PATCHES); do \
	  out=$$(patch -p1 -F0 --no-backup-if-mismatch -d $(WIDE_DIR)/patch_check < $$patch) || { echo "$$out"; echo "FAIL: $$patch does not apply"; exit 1; }; \
	  if grep -q -e offset -e fuzz <<< "$$out"; then echo "$$out"; echo "FAIL: $$patch applies only with offset or fuzz"; exit 1; fi; \
	  echo "PASS: $$patch applies cleanly"; \
	done

# The release's own make run on the copy: same rules and scripts, this release's settings, own folders
WIDE_MAKE = $(MAKE) --no-print-directory CHANNEL_DIR=$(WIDE_CHANNEL_DIR) TOP_DIR=$(WIDE_TOP_DIR) \
	CHANNEL_JSON=$(WIDE_DIR)/acq_channel.json TOP_JSON=$(WIDE_DIR)/design.json RELEASE_FLOW=eco/wide

wide-synth: wide-patches
	$(WIDE_MAKE) synth-channel synth-top

global-place-channel-wide: wide-patches
	$(WIDE_MAKE) global-place-channel

layout-channel-wide: wide-patches
	$(WIDE_MAKE) route-channel views-channel $(WIDE_CHANNEL_DIR)/spare_cells.csv

layout-top-wide: layout-channel-wide
	$(WIDE_MAKE) route-top views-top $(WIDE_TOP_DIR)/spare_cells.csv

layout-wide: layout-top-wide

# Layout figures that sign-off does not give: overflow, hold buffers, lockup latches, chains, spare cells
layout-figures-wide:
	python3 flow/layout_figures.py $(WIDE_CHANNEL_DIR)
	python3 flow/layout_figures.py $(WIDE_TOP_DIR) --top

# Constraints and taps of the placed partition, before routing
early-channel-wide: global-place-channel-wide
	signoff run signoff/acq_channel_wide.toml --early $(WIDE_CHANNEL_DIR)/scan_stitch.def \
	  --out build/signoff/acq_channel_wide.early

# What CI runs of release 2.0: the patches apply cleanly, the cases are the generator's, then the function
# checks of both levels; and the partition placed, checked early and against its floorplan
.PHONY: ci-design-wide ci-design-wide-top ci-design-wide-channel ci-layout-wide wide-ci-sources
ci-design-wide: ci-design-wide-top ci-design-wide-channel

wide-ci-sources: wide-check-patches
	$(MAKE) --no-print-directory wide-patches wide-cases-check

ci-design-wide-top: wide-ci-sources
	signoff run signoff/wareham_acq_wide.toml -j $(CI_JOBS_2.0_TOP) --only $(CI_CHECKS) --out build/signoff/ci-wareham_acq_wide

ci-design-wide-channel: wide-ci-sources
	signoff run signoff/acq_channel_wide.toml -j $(CI_JOBS_2.0_CHANNEL) --only $(CI_CHECKS) --out build/signoff/ci-acq_channel_wide

ci-layout-wide: early-channel-wide
	python3 tests/check_floorplan.py acq_channel --build $(WIDE_DIR) --def $(WIDE_CHANNEL_DIR)/scan_stitch.def

# Sign-off of both levels, the partition first, since the top counts its power
WIDE_CHANNEL_SIGNOFF := build/signoff/acq_channel_wide
WIDE_TOP_SIGNOFF := build/signoff/wareham_acq_wide

.PHONY: signoff-wide signoff-channel-wide signoff-top-wide own-checks-wide unit-tests-wide reset-xcheck-wide \
	scan-shift-wide flat-timing-wide tm2-spacing-wide floorplan-wide floorplan-wide-stretched \
	clock-switch-routed-wide reset-hold-wide

signoff-wide: signoff-channel-wide signoff-top-wide

signoff-channel-wide: layout-channel-wide
	signoff run signoff/acq_channel_wide.toml $(SIGNOFF_FLAGS)

signoff-top-wide: layout-top-wide
	signoff run signoff/wareham_acq_wide.toml $(SIGNOFF_FLAGS)

# Own checks on the release 2.0 layouts and sources, from the netlists and parasitics that sign-off exported
own-checks-wide: unit-tests-wide reset-xcheck-wide scan-shift-wide flat-timing-wide tm2-spacing-wide floorplan-wide \
	floorplan-wide-stretched clock-switch-routed-wide clock-switch-routed-wide-release-cases reset-hold-wide wide-guards-bad

# Model, partition tests with the bias loop and phase accumulator assertions, top smoke test and flag unit test
unit-tests-wide: $(WIDE_SRC)/applied
	cd $(WIDE_SRC) && python3 model/check_model.py
	cd $(WIDE_SRC) && WORK=$(CURDIR)/$(WIDE_DIR)/channel_tests tests/channel/run.sh
	cd $(WIDE_SRC) && BUILD_DIR=$(CURDIR)/$(WIDE_DIR)/top_smoke tests/top/run.sh
	BUILD_DIR=$(WIDE_DIR)/flag_unit tests/replaced_flags/run.sh $(WIDE_SRC)

reset-xcheck-wide: $(WIDE_SRC)/applied
	BUILD_DIR=$(WIDE_DIR) $(reset_xcheck) --source $(WIDE_SRC) --cases $(WIDE_SRC)/$(WIDE_CASES)

scan-shift-wide:
	BUILD_DIR=$(WIDE_DIR) $(scan_shift) --source $(WIDE_SRC) acq_channel $(WIDE_CHANNEL_SIGNOFF)/layout/final.v
	BUILD_DIR=$(WIDE_DIR) $(scan_shift) --source $(WIDE_SRC) wareham_acq $(WIDE_TOP_SIGNOFF)/layout/final.v $(WIDE_CHANNEL_SIGNOFF)/layout/final.v

flat-timing-wide:
	$(flat_timing) -top wareham_acq \
	  -top_netlist $(WIDE_TOP_SIGNOFF)/layout/final.v -block_netlist $(WIDE_CHANNEL_SIGNOFF)/layout/final.v \
	  -top_spef slow=$(WIDE_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef -top_spef fast=$(WIDE_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  -block_spef slow=$(WIDE_CHANNEL_SIGNOFF)/parasitics/slow_1p08V_125C.spef -block_spef fast=$(WIDE_CHANNEL_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  $(foreach mode,$(MODES),-sdc $(mode)=constraints/wareham_acq_$(mode).sdc) -work $(WIDE_DIR)/flat_timing

tm2-spacing-wide: $(WIDE_TOP_DIR)/final.def
	python3 tests/check_tm2_spacing.py $(WIDE_TOP_DIR)/final.def

floorplan-wide:
	python3 tests/check_floorplan.py acq_channel --build $(WIDE_DIR)
	python3 tests/check_floorplan.py wareham_acq --build $(WIDE_DIR)

# Bad input for the floorplan check: the top's placed layout on a die stretched east-west by 10%
floorplan-wide-stretched: $(WIDE_TOP_DIR)/placed.def
	@mkdir -p $(WIDE_DIR)/stretched
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", lambda m: "DIEAREA ( 0 0 ) ( %d %s )" % (int(m.group(1)) * 11 // 10, m.group(2)), text, 1); \
	  open(sys.argv[2], "w").write(text)' $(WIDE_TOP_DIR)/placed.def $(WIDE_DIR)/stretched/placed.def
	@if python3 tests/check_floorplan.py wareham_acq --build $(WIDE_DIR) --def $(WIDE_DIR)/stretched/placed.def \
	  > $(WIDE_DIR)/stretched/floorplan.log 2>&1; then echo "FAIL: the floorplan check passed a stretched die"; exit 1; fi
	@if grep 'FAIL  aspect ratio' $(WIDE_DIR)/stretched/floorplan.log; then echo "PASS: the floorplan check failed on the stretched die's ratio"; \
	  else echo "FAIL: the floorplan check failed, but not on the ratio"; exit 1; fi

clock-switch-routed-wide: $(WIDE_SRC)/applied
	SWITCH_EXPECTED_ID=5741_0200 $(clock_switch_routed) --source $(WIDE_SRC) --cases $(WIDE_SRC)/$(WIDE_CASES) \
	  $(WIDE_TOP_SIGNOFF)/layout/final.v $(WIDE_CHANNEL_SIGNOFF)/layout/final.v \
	  $(WIDE_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(WIDE_CHANNEL_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(WIDE_DIR)/clock_switch_routed

# Bad input for the routed clock switch: the derivative's netlists with the release cases, which must fail
# on the delay count before simulating
.PHONY: clock-switch-routed-wide-release-cases
clock-switch-routed-wide-release-cases: $(WIDE_SRC)/applied
	@$(call wide_guard_bad,the routed clock switch of the derivative with the release cases,\
	  $(WIDE_DIR)/clock_switch_release_cases/run.log,cases,\
	  SWITCH_EXPECTED_ID=5741_0200 $(clock_switch_routed) --source $(WIDE_SRC) --cases $(WIDE_SRC)/tests/cases \
	  $(WIDE_TOP_SIGNOFF)/layout/final.v $(WIDE_CHANNEL_SIGNOFF)/layout/final.v \
	  $(WIDE_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(WIDE_CHANNEL_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  $(WIDE_DIR)/clock_switch_release_cases)

reset-hold-wide: $(WIDE_SRC)/applied
	BUILD_DIR=$(WIDE_DIR)/reset_hold tests/reset_hold/run.sh --mutants --cases $(WIDE_SRC)/$(WIDE_CASES) $(WIDE_SRC)

# Bad inputs for the delay count guards: each run must stop on its guard, before it builds or simulates.
# The trees, cases and release 1.5 runs can be given on the command line.
WIDE_GUARD_DIR := $(WIDE_DIR)/guards_bad
WIDE_GUARD_SOURCE := $(WIDE_SRC)
WIDE_GUARD_CASES := $(WIDE_SRC)/$(WIDE_CASES)
WIDE_GUARD_RELEASE_SOURCE = $(R15_SRC)
WIDE_GUARD_RELEASE_TOP = $(R15_TOP_SIGNOFF)
WIDE_GUARD_RELEASE_CHANNEL = $(R15_CHANNEL_SIGNOFF)
WIDE_GUARD_RELEASE_VIEWS = $(REC_CHANNEL_DIR)

# Run a check that must fail on its guard, and print PASS only if its log names the counts that differ
# $(call wide_guard_bad,NAME,LOG,WHAT DIFFERS,COMMAND)
wide_guard_bad = mkdir -p $(dir $(2)); \
	if $(4) > $(2) 2>&1; then echo "FAIL: $(1) passed"; exit 1; fi; \
	if grep -E -m 1 'NUM_DELAYS [0-9]+ in the package, [0-9]+ in the $(3)' $(2); then echo "PASS: $(1) failed on the delay count"; \
	else tail -n 5 $(2); echo "FAIL: $(1) failed, but not on the delay count"; exit 1; fi

.PHONY: wide-guards-bad wide-guard-bad-clock-switch wide-guard-bad-reset-hold wide-guard-bad-reset-xcheck \
	wide-guard-bad-scan-shift wide-guard-bad-power wide-guard-bad-bench

wide-guards-bad: wide-guard-bad-clock-switch wide-guard-bad-reset-hold wide-guard-bad-reset-xcheck \
	wide-guard-bad-scan-shift wide-guard-bad-power wide-guard-bad-bench

# Routed clock switch on the release 1.5 netlists, with the derivative's package, then with the release's
wide-guard-bad-clock-switch: $(WIDE_GUARD_SOURCE)/applied $(WIDE_GUARD_RELEASE_SOURCE)/applied
	@$(call wide_guard_bad,the routed clock switch with the derivative's package on release 1.5 netlists,\
	  $(WIDE_GUARD_DIR)/clock_switch_source.log,netlist,\
	  SWITCH_EXPECTED_ID=5741_0200 $(clock_switch_routed) --source $(WIDE_GUARD_SOURCE) --cases $(WIDE_GUARD_CASES) \
	  $(WIDE_GUARD_RELEASE_TOP)/layout/final.v $(WIDE_GUARD_RELEASE_CHANNEL)/layout/final.v \
	  $(WIDE_GUARD_RELEASE_TOP)/parasitics/slow_1p08V_125C.spef $(WIDE_GUARD_RELEASE_CHANNEL)/parasitics/slow_1p08V_125C.spef \
	  $(WIDE_GUARD_DIR)/clock_switch_source)
	@$(call wide_guard_bad,the routed clock switch with the 32-delay cases on release 1.5,\
	  $(WIDE_GUARD_DIR)/clock_switch_cases.log,cases,\
	  SWITCH_EXPECTED_ID=5741_0101 $(clock_switch_routed) --source $(WIDE_GUARD_RELEASE_SOURCE) --cases $(WIDE_GUARD_CASES) \
	  $(WIDE_GUARD_RELEASE_TOP)/layout/final.v $(WIDE_GUARD_RELEASE_CHANNEL)/layout/final.v \
	  $(WIDE_GUARD_RELEASE_TOP)/parasitics/slow_1p08V_125C.spef $(WIDE_GUARD_RELEASE_CHANNEL)/parasitics/slow_1p08V_125C.spef \
	  $(WIDE_GUARD_DIR)/clock_switch_cases)

# Reset checks of the release 1.5 sources against the 32-delay cases
wide-guard-bad-reset-hold: $(WIDE_GUARD_RELEASE_SOURCE)/applied
	@$(call wide_guard_bad,the reset-hold cases of release 1.5 with the 32-delay cases,$(WIDE_GUARD_DIR)/reset_hold.log,cases,\
	  BUILD_DIR=$(WIDE_GUARD_DIR)/reset_hold tests/reset_hold/run.sh --mutants --cases $(WIDE_GUARD_CASES) $(WIDE_GUARD_RELEASE_SOURCE))

wide-guard-bad-reset-xcheck: $(WIDE_GUARD_RELEASE_SOURCE)/applied
	@$(call wide_guard_bad,the reset check of release 1.5 with the 32-delay cases,$(WIDE_GUARD_DIR)/reset_xcheck.log,cases,\
	  BUILD_DIR=$(WIDE_GUARD_DIR) $(reset_xcheck) --source $(WIDE_GUARD_RELEASE_SOURCE) --cases $(WIDE_GUARD_CASES))

# Scan shift of the release 1.5 partition given as the derivative's
wide-guard-bad-scan-shift: $(WIDE_GUARD_SOURCE)/applied
	@$(call wide_guard_bad,the scan shift check of the release 1.5 partition with the derivative's sources,\
	  $(WIDE_GUARD_DIR)/scan_shift.log,netlist,\
	  BUILD_DIR=$(WIDE_GUARD_DIR) $(scan_shift) --source $(WIDE_GUARD_SOURCE) acq_channel $(WIDE_GUARD_RELEASE_CHANNEL)/layout/final.v)

# Workload power of the release 1.5 netlists with the 32-delay cases
wide-guard-bad-power: $(WIDE_GUARD_RELEASE_SOURCE)/applied
	@$(call wide_guard_bad,the func_lo workload of release 1.5 with the 32-delay cases,$(WIDE_GUARD_DIR)/power_func_lo.log,cases,\
	  tests/power_func_lo/run.sh --cases $(WIDE_GUARD_CASES) $(WIDE_GUARD_RELEASE_SOURCE) $(WIDE_GUARD_RELEASE_TOP) \
	  $(WIDE_GUARD_RELEASE_CHANNEL) $(WIDE_GUARD_RELEASE_VIEWS) $(WIDE_GUARD_DIR)/power_func_lo)

# Bench runs of the derivative with the cases of its own tests/cases, which are the release's
wide-guard-bad-bench: $(WIDE_GUARD_SOURCE)/applied
	@$(call wide_guard_bad,the bench on the derivative with the release cases,$(CURDIR)/$(WIDE_GUARD_DIR)/bench.log,cases,\
	  (cd $(WIDE_GUARD_SOURCE) && BENCH_BUILD=$(CURDIR)/$(WIDE_GUARD_DIR)/bench tests/run_bench.sh registers))

# The derivative's cases, written again by the patched copy's generator, must match tests/cases/wide
WIDE_CASES_CHECK := $(WIDE_DIR)/cases_check
WIDE_CASES_BAD := $(WIDE_DIR)/cases_bad

define wide_write_cases
	@rm -rf $(WIDE_CASES_CHECK) && mkdir -p $(WIDE_CASES_CHECK)
	@echo "writing the cases of $(WIDE_SRC) into $(WIDE_CASES_CHECK)"
	@cd $(WIDE_SRC) && python3 tests/gen_cases.py --package rtl/acq_pkg.sv --out $(CURDIR)/$(WIDE_CASES_CHECK) \
	  > $(CURDIR)/$(WIDE_DIR)/cases_check.log 2>&1 || { tail -n 5 $(CURDIR)/$(WIDE_DIR)/cases_check.log; \
	  echo "FAIL: the case generator stopped (log $(WIDE_DIR)/cases_check.log)"; exit 1; }
endef

.PHONY: wide-cases-check wide-cases-check-bad

wide-cases-check: $(WIDE_SRC)/applied
	$(wide_write_cases)
	@if diff -r -q $(WIDE_CASES) $(WIDE_CASES_CHECK); then echo "PASS: every file in $(WIDE_CASES) is the generator's"; \
	  else echo "FAIL: $(WIDE_CASES) differs from the cases that $(WIDE_SRC) writes"; exit 1; fi

# Bad input: one grid word of a scratch copy raised by 1, which the comparison must name
wide-cases-check-bad: $(WIDE_SRC)/applied
	$(wide_write_cases)
	@rm -rf $(WIDE_CASES_BAD) && cp -r $(WIDE_CASES) $(WIDE_CASES_BAD)
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
	  lines[-1] = "%08x" % ((int(lines[-1], 16) + 1) & 0xFFFFFFFF); \
	  open(sys.argv[1], "w").write("\n".join(lines) + "\n")' $(WIDE_CASES_BAD)/grids.hex
	@if diff -r -q $(WIDE_CASES_BAD) $(WIDE_CASES_CHECK) > $(WIDE_DIR)/cases_bad.log; \
	  then echo "FAIL: the comparison passed a damaged grid word"; exit 1; fi
	@if [ "$$(cat $(WIDE_DIR)/cases_bad.log)" = "Files $(WIDE_CASES_BAD)/grids.hex and $(WIDE_CASES_CHECK)/grids.hex differ" ]; \
	  then cat $(WIDE_DIR)/cases_bad.log; echo "PASS: the comparison failed on the damaged grid word"; \
	  else cat $(WIDE_DIR)/cases_bad.log; echo "FAIL: the comparison failed, but not on grids.hex alone"; exit 1; fi
