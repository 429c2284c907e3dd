# Releases 1.5 and 2.1: RTL repairs of releases 1.4 and 2.0, a new layout of each top on its release's partition

REPAIR_PATCH := eco/repair/rtl.patch

# Release 1.5: release 1.4's sources with the repairs, the top laid out with release 1.3's settings and its own
R15_DIR := build/repair
R15_SRC := $(R15_DIR)/src
R15_TOP_DIR := $(R15_DIR)/wareham_acq
R15_PATCHES := $(RF_PATCHES) $(REPAIR_PATCH)

# Release 2.1: release 2.0's sources with the repairs, the top laid out with release 2.0's settings on its pins
R21_DIR := build/wide_repair
R21_SRC := $(R21_DIR)/src
R21_TOP_DIR := $(R21_DIR)/wareham_acq
R21_PATCHES := $(WIDE_PATCHES) $(REPAIR_PATCH)

.PHONY: repair-patches repair-check-patches r15-patches r21-patches

# Patched copy of a release's sources
# $(call repair_copy,SOURCE FOLDER,PATCHES)
define repair_copy
	@echo "applying $(2) to $(1)"
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r $(LP_COPIED) $(1)/
	@for patch in $(2); do \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(1) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $(1)/applied
endef

$(R15_SRC)/applied: $(R15_PATCHES) $(LP_COPIED_FILES) | build
	$(call repair_copy,$(R15_SRC),$(R15_PATCHES))

$(R21_SRC)/applied: $(R21_PATCHES) $(LP_COPIED_FILES) | build
	$(call repair_copy,$(R21_SRC),$(R21_PATCHES))

# Design files of both levels; the partition runs the top's bench runs
$(R15_DIR)/design.json: $(R15_SRC)/applied eco/low_power/design_json.py
	python3 eco/low_power/design_json.py $(R15_SRC)/design.json --prefix $(R15_SRC) --out $@

$(R15_DIR)/acq_channel.json: $(R15_DIR)/design.json eco/low_power/design_json.py
	python3 eco/low_power/design_json.py $(R15_SRC)/designs/acq_channel.json --prefix $(R15_SRC) --runs-from $(R15_DIR)/design.json --out $@

$(R21_DIR)/design.json: $(R21_SRC)/applied eco/low_power/design_json.py
	python3 eco/low_power/design_json.py $(R21_SRC)/design.json --prefix $(R21_SRC) --cases $(R21_SRC)/$(WIDE_CASES) --out $@

$(R21_DIR)/acq_channel.json: $(R21_DIR)/design.json eco/low_power/design_json.py
	python3 eco/low_power/design_json.py $(R21_SRC)/designs/acq_channel.json --prefix $(R21_SRC) --runs-from $(R21_DIR)/design.json --out $@

r15-patches: $(R15_DIR)/design.json $(R15_DIR)/acq_channel.json

r21-patches: $(R21_DIR)/design.json $(R21_DIR)/acq_channel.json

repair-patches: r15-patches r21-patches

# The patches of each release, and the unit tests' patch after them, must apply in turn to a clean checkout
# without offset or fuzz
repair-check-patches:
	@for line in 1.5:$(R15_DIR):"$(R15_PATCHES) eco/repair/tests.patch" 2.1:$(R21_DIR):"$(R21_PATCHES) eco/repair/tests.patch"; do \
	  release=$${line%%:*}; rest=$${line#*:}; folder=$${rest%%:*}/patch_check; patches=$${rest#*:}; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(LP_COPIED) $$folder/; \
	  for patch in $$patches; do \
	    out=$$(patch -p1 -F0 --no-backup-if-mismatch -d $$folder < $$patch) || { echo "$$out"; echo "FAIL: $$patch does not apply for release $$release"; exit 1; }; \
	    if grep -q -e offset -e fuzz <<< "$$out"; then echo "$$out"; echo "FAIL: $$patch applies only with offset or fuzz for release $$release"; exit 1; fi; \
	  done; \
	  echo "PASS: the patches of release $$release apply cleanly"; \
	done

# Each release's own make run: the repaired top synthesized and laid out anew (release 1.5 adds
# eco/repair/wareham_acq.tcl to release 1.3's top settings, release 2.1 eco/repair/wide/wareham_acq.tcl to
# release 2.0's); the partition is its release's
# layout, whose netlist the repairs leave unchanged, so its make variables name that release's files and
# it is never synthesized again here
R15_MAKE = $(MAKE) --no-print-directory CHANNEL_DIR=$(REC_CHANNEL_DIR) TOP_DIR=$(R15_TOP_DIR) \
	CHANNEL_JSON=$(REC_DIR)/acq_channel.json TOP_JSON=$(R15_DIR)/design.json CHANNEL_RTL= RELEASE_FLOW=eco/recovery \
	RELEASE_TOP_FLOW=eco/repair
R21_MAKE = $(MAKE) --no-print-directory CHANNEL_DIR=$(WIDE_CHANNEL_DIR) TOP_DIR=$(R21_TOP_DIR) \
	CHANNEL_JSON=$(WIDE_DIR)/acq_channel.json TOP_JSON=$(R21_DIR)/design.json CHANNEL_RTL= RELEASE_FLOW=eco/wide \
	RELEASE_TOP_FLOW=eco/repair/wide

.PHONY: repair-synth channel-netlist-unchanged layout-top-r15 layout-top-r21 layout-repair layout-figures-repair

# The repaired partition's synthesis, which must give its release's netlist: the repairs in acq_channel
# are simulation checks only
R15_CHANNEL_CHECK := $(R15_DIR)/channel_synth
R21_CHANNEL_CHECK := $(R21_DIR)/channel_synth

channel-netlist-unchanged: repair-patches rec-synth-channel wide-synth
	$(MAKE) --no-print-directory CHANNEL_DIR=$(R15_CHANNEL_CHECK) CHANNEL_JSON=$(R15_DIR)/acq_channel.json synth-channel
	$(MAKE) --no-print-directory CHANNEL_DIR=$(R21_CHANNEL_CHECK) CHANNEL_JSON=$(R21_DIR)/acq_channel.json synth-channel
	@if cmp $(R15_CHANNEL_CHECK)/synth.v $(REC_CHANNEL_DIR)/synth.v; then echo "PASS: release 1.5's partition netlist is release 1.3's"; \
	  else echo "FAIL: release 1.5's partition netlist differs from release 1.3's"; exit 1; fi
	@if cmp $(R21_CHANNEL_CHECK)/synth.v $(WIDE_CHANNEL_DIR)/synth.v; then echo "PASS: release 2.1's partition netlist is release 2.0's"; \
	  else echo "FAIL: release 2.1's partition netlist differs from release 2.0's"; exit 1; fi

repair-synth: repair-patches
	$(R15_MAKE) synth-top
	$(R21_MAKE) synth-top

# The top's flow reads the partition from its own build folder, which links its release's partition
layout-top-r15: r15-patches layout-recovery
	@mkdir -p $(R15_DIR) && ln -sfn ../recovery/acq_channel $(R15_DIR)/acq_channel
	$(R15_MAKE) route-top views-top $(R15_TOP_DIR)/spare_cells.csv

layout-top-r21: r21-patches layout-wide
	@mkdir -p $(R21_DIR) && ln -sfn ../wide/acq_channel $(R21_DIR)/acq_channel
	$(R21_MAKE) route-top views-top $(R21_TOP_DIR)/spare_cells.csv

layout-repair: layout-top-r15 layout-top-r21

# Layout figures that sign-off does not give: overflow, hold buffers, lockup latches, chains, spare cells
layout-figures-repair:
	python3 flow/layout_figures.py $(R15_TOP_DIR) --top
	python3 flow/layout_figures.py $(R21_TOP_DIR) --top

# What CI runs of releases 1.5 and 2.1: the patches apply cleanly, then the function checks of both levels,
# each partition's on its release's netlist; and the release 1.3 partition placed and checked early
.PHONY: ci-design-r15 ci-design-r21 ci-design-channel-r15 ci-design-channel-r21
ci-design-channel-r15: repair-check-patches
	$(MAKE) --no-print-directory r15-patches
	signoff run signoff/acq_channel_repair.toml -j $(CI_JOBS_1.5_CHANNEL) --only $(CI_CHECKS) --out build/signoff/ci-acq_channel_repair
	$(MAKE) --no-print-directory ci-layout-recovery

ci-design-channel-r21: repair-check-patches
	$(MAKE) --no-print-directory r21-patches
	signoff run signoff/acq_channel_wide_repair.toml -j $(CI_JOBS_2.1_CHANNEL) --only $(CI_CHECKS) --out build/signoff/ci-acq_channel_wide_repair

ci-design-r15: repair-check-patches
	$(MAKE) --no-print-directory r15-patches
	signoff run signoff/wareham_acq_repair.toml -j $(CI_JOBS_1.5_TOP) --only $(CI_CHECKS) --out build/signoff/ci-wareham_acq_repair

ci-design-r21: repair-check-patches wide-cases-check
	$(MAKE) --no-print-directory r21-patches
	signoff run signoff/wareham_acq_wide_repair.toml -j $(CI_JOBS_2.1_TOP) --only $(CI_CHECKS) --out build/signoff/ci-wareham_acq_wide_repair

# Sign-off of each release: the partition (its release's layout with the repaired sources) and the new top
R15_CHANNEL_SIGNOFF := build/signoff/acq_channel_repair
R15_TOP_SIGNOFF := build/signoff/wareham_acq_repair
R21_CHANNEL_SIGNOFF := build/signoff/acq_channel_wide_repair
R21_TOP_SIGNOFF := build/signoff/wareham_acq_wide_repair

.PHONY: signoff-r15 signoff-r21 signoff-channel-r15 signoff-channel-r21 signoff-top-r15 signoff-top-r21

signoff-r15: signoff-channel-r15 signoff-top-r15

signoff-r21: signoff-channel-r21 signoff-top-r21

signoff-channel-r15: r15-patches layout-recovery
	signoff run signoff/acq_channel_repair.toml $(SIGNOFF_FLAGS)

signoff-top-r15: layout-top-r15
	signoff run signoff/wareham_acq_repair.toml $(SIGNOFF_FLAGS)

signoff-channel-r21: r21-patches layout-wide
	signoff run signoff/acq_channel_wide_repair.toml $(SIGNOFF_FLAGS)

signoff-top-r21: layout-top-r21
	signoff run signoff/wareham_acq_wide_repair.toml $(SIGNOFF_FLAGS)

# Own checks on each release's top and sources, from the netlists and parasitics that sign-off exported
.PHONY: own-checks-r15 own-checks-r21 unit-tests-r15 unit-tests-r21 reset-xcheck-r15 reset-xcheck-r21 \
	scan-shift-r15 scan-shift-r21 flat-timing-r15 flat-timing-r21 tm2-spacing-r15 tm2-spacing-r21 \
	floorplan-r15 floorplan-r21 clock-switch-routed-r15 clock-switch-routed-r21 reset-hold-r15 reset-hold-r21 \
	repair-tests-r15 repair-tests-r21 repair-tests-before

own-checks-r15: unit-tests-r15 reset-xcheck-r15 scan-shift-r15 flat-timing-r15 tm2-spacing-r15 floorplan-r15 \
	clock-switch-routed-r15 reset-hold-r15 repair-tests-r15 macro-edges-r15

own-checks-r21: unit-tests-r21 reset-xcheck-r21 scan-shift-r21 flat-timing-r21 tm2-spacing-r21 floorplan-r21 \
	clock-switch-routed-r21 reset-hold-r21 repair-tests-r21 macro-edges-r21

# Model, partition tests with the bias loop and phase accumulator assertions, top smoke test and flag unit test.
# They run on a copy of the release's sources with eco/repair/tests.patch, which gives the partition test's
# bias loop check a start in the load's own cycle as its bad input: a late start is now the top's to catch.
# $(call repair_unit_tests,TEST COPY,BUILD)
define repair_unit_tests
	cd $(1) && python3 model/check_model.py
	cd $(1) && WORK=$(CURDIR)/$(2)/channel_tests tests/channel/run.sh
	cd $(1) && BUILD_DIR=$(CURDIR)/$(2)/top_smoke tests/top/run.sh
	BUILD_DIR=$(2)/flag_unit tests/replaced_flags/run.sh $(1)
endef

# $(call repair_test_copy,SOURCE,TEST COPY)
define repair_test_copy
	@rm -rf $(2) && cp -r $(1) $(2)
	@patch -p1 -F0 -s --no-backup-if-mismatch -d $(2) < eco/repair/tests.patch || { echo "eco/repair/tests.patch does not apply"; exit 1; }
	@touch $(2)/applied
endef

$(R15_DIR)/test_src/applied: $(R15_SRC)/applied eco/repair/tests.patch
	$(call repair_test_copy,$(R15_SRC),$(R15_DIR)/test_src)

$(R21_DIR)/test_src/applied: $(R21_SRC)/applied eco/repair/tests.patch
	$(call repair_test_copy,$(R21_SRC),$(R21_DIR)/test_src)

unit-tests-r15: $(R15_DIR)/test_src/applied
	$(call repair_unit_tests,$(R15_DIR)/test_src,$(R15_DIR))

unit-tests-r21: $(R21_DIR)/test_src/applied
	$(call repair_unit_tests,$(R21_DIR)/test_src,$(R21_DIR))

reset-xcheck-r15: $(R15_SRC)/applied
	BUILD_DIR=$(R15_DIR) $(reset_xcheck) --source $(R15_SRC)

reset-xcheck-r21: $(R21_SRC)/applied
	BUILD_DIR=$(R21_DIR) $(reset_xcheck) --source $(R21_SRC) --cases $(R21_SRC)/$(WIDE_CASES)

scan-shift-r15:
	BUILD_DIR=$(R15_DIR) $(scan_shift) --source $(R15_SRC) wareham_acq $(R15_TOP_SIGNOFF)/layout/final.v $(R15_CHANNEL_SIGNOFF)/layout/final.v

scan-shift-r21:
	BUILD_DIR=$(R21_DIR) $(scan_shift) --source $(R21_SRC) wareham_acq $(R21_TOP_SIGNOFF)/layout/final.v $(R21_CHANNEL_SIGNOFF)/layout/final.v

# $(call repair_flat_timing,TOP SIGNOFF,CHANNEL SIGNOFF,WORK)
repair_flat_timing = $(flat_timing) -top wareham_acq \
	  -top_netlist $(1)/layout/final.v -block_netlist $(2)/layout/final.v \
	  -top_spef slow=$(1)/parasitics/slow_1p08V_125C.spef -top_spef fast=$(1)/parasitics/fast_1p32V_m40C.spef \
	  -block_spef slow=$(2)/parasitics/slow_1p08V_125C.spef -block_spef fast=$(2)/parasitics/fast_1p32V_m40C.spef \
	  $(foreach mode,$(MODES),-sdc $(mode)=constraints/wareham_acq_$(mode).sdc) -work $(3)

flat-timing-r15:
	$(call repair_flat_timing,$(R15_TOP_SIGNOFF),$(R15_CHANNEL_SIGNOFF),$(R15_DIR)/flat_timing)

flat-timing-r21:
	$(call repair_flat_timing,$(R21_TOP_SIGNOFF),$(R21_CHANNEL_SIGNOFF),$(R21_DIR)/flat_timing)

tm2-spacing-r15: $(R15_TOP_DIR)/final.def
	python3 tests/check_tm2_spacing.py $(R15_TOP_DIR)/final.def

tm2-spacing-r21: $(R21_TOP_DIR)/final.def
	python3 tests/check_tm2_spacing.py $(R21_TOP_DIR)/final.def

# The floorplan check reads both levels from the release's build folder
floorplan-r15:
	python3 tests/check_floorplan.py acq_channel --build $(R15_DIR)
	python3 tests/check_floorplan.py wareham_acq --build $(R15_DIR)

floorplan-r21:
	python3 tests/check_floorplan.py acq_channel --build $(R21_DIR)
	python3 tests/check_floorplan.py wareham_acq --build $(R21_DIR)

clock-switch-routed-r15: $(R15_SRC)/applied
	SWITCH_EXPECTED_ID=5741_0101 $(clock_switch_routed) --source $(R15_SRC) \
	  $(R15_TOP_SIGNOFF)/layout/final.v $(R15_CHANNEL_SIGNOFF)/layout/final.v \
	  $(R15_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(R15_CHANNEL_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(R15_DIR)/clock_switch_routed

clock-switch-routed-r21: $(R21_SRC)/applied
	SWITCH_EXPECTED_ID=5741_0200 $(clock_switch_routed) --source $(R21_SRC) --cases $(R21_SRC)/$(WIDE_CASES) \
	  $(R21_TOP_SIGNOFF)/layout/final.v $(R21_CHANNEL_SIGNOFF)/layout/final.v \
	  $(R21_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(R21_CHANNEL_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(R21_DIR)/clock_switch_routed

reset-hold-r15: $(R15_SRC)/applied
	BUILD_DIR=$(R15_DIR)/reset_hold tests/reset_hold/run.sh --mutants $(R15_SRC)

reset-hold-r21: $(R21_SRC)/applied
	BUILD_DIR=$(R21_DIR)/reset_hold tests/reset_hold/run.sh --mutants --cases $(R21_SRC)/$(WIDE_CASES) $(R21_SRC)

# The repairs' own tests: each passes on the repaired sources, where the faulty copies of the narrowed
# checks must fail, and each fails on the sources of releases 1.4 and 2.0
repair-tests-r15: $(R15_SRC)/applied
	BUILD_DIR=$(R15_DIR)/repairs tests/repairs/run.sh --faults $(R15_SRC)

repair-tests-r21: $(R21_SRC)/applied
	BUILD_DIR=$(R21_DIR)/repairs tests/repairs/run.sh --faults --cases $(R21_SRC)/$(WIDE_CASES) $(R21_SRC)

repair-tests-before: $(RF_SRC)/applied $(WIDE_SRC)/applied
	BUILD_DIR=$(R15_DIR)/repairs_before tests/repairs/run.sh --expect-fail $(RF_SRC)
	BUILD_DIR=$(R21_DIR)/repairs_before tests/repairs/run.sh --expect-fail --cases $(WIDE_SRC)/$(WIDE_CASES) $(WIDE_SRC)

# The kit's main and extra DRC rules on strips along every edge of each macro of the merged top GDS, where
# sign-off's DRC, which takes the kit's SRAMs as black boxes and the partitions as signed-off macros, does
# not look (signoff/pending, macro_edge_drc). Its bad input is release 2.0's top, whose snapshot SRAMs
# stand against the partition edges: the check must find markers there.
.PHONY: macro-edges-r15 macro-edges-r21 macro-edges-before
MACRO_EDGES = python3 flow/check_macro_edges.py --jobs 4

macro-edges-r15: $(R15_TOP_DIR)/final.gds
	$(MACRO_EDGES) $(R15_TOP_DIR)/final.gds --work $(R15_DIR)/macro_edges

macro-edges-r21: $(R21_TOP_DIR)/final.gds
	$(MACRO_EDGES) $(R21_TOP_DIR)/final.gds --work $(R21_DIR)/macro_edges

macro-edges-before: $(WIDE_TOP_DIR)/final.gds
	@$(MACRO_EDGES) $(WIDE_TOP_DIR)/final.gds --work $(R21_DIR)/macro_edges_before > $(R21_DIR)/macro_edges_before.log 2>&1; \
	  status=$$?; cat $(R21_DIR)/macro_edges_before.log; \
	  if [ $$status -ne 0 ] && grep -q -E '^FAIL: [0-9]+ markers of [0-9]+ rules where macros meet' $(R21_DIR)/macro_edges_before.log; then \
	    echo "PASS: the macro edge check finds markers on release 2.0's top"; \
	  else echo "FAIL: the macro edge check did not find release 2.0's faults at its macro edges"; exit 1; fi

# The kit's main and extra DRC rules over the whole merged top, partitions and SRAMs inside and out, grid
# rules inside the kit's SRAMs aside (not run by make signoff: about 100 minutes a top on seven cores). Its
# bad input is a window of release 2.0's top where a snapshot SRAM stands against the south partition's
# edge (x 80 to 300 um, y 600 to 700 um): the check must find markers there.
.PHONY: kit-drc-r15 kit-drc-r21 kit-drc-before
KIT_DRC = python3 flow/check_kit_drc.py
KIT_DRC_JOBS ?= 7

kit-drc-r15: $(R15_TOP_DIR)/final.gds
	$(KIT_DRC) $(R15_TOP_DIR)/final.gds --work $(R15_DIR)/kit_drc --jobs $(KIT_DRC_JOBS)

kit-drc-r21: $(R21_TOP_DIR)/final.gds
	$(KIT_DRC) $(R21_TOP_DIR)/final.gds --work $(R21_DIR)/kit_drc --jobs $(KIT_DRC_JOBS)

kit-drc-before: $(WIDE_TOP_DIR)/final.gds
	@$(KIT_DRC) $(WIDE_TOP_DIR)/final.gds --work $(R21_DIR)/kit_drc_before --jobs 2 --clip 80 600 300 700 \
	  > $(R21_DIR)/kit_drc_before.log 2>&1; \
	  status=$$?; cat $(R21_DIR)/kit_drc_before.log; \
	  if [ $$status -ne 0 ] && grep -q -E '^FAIL: [0-9]+ markers of [0-9]+ rules of the kit' $(R21_DIR)/kit_drc_before.log; then \
	    echo "PASS: the kit drc check finds markers on release 2.0's top"; \
	  else echo "FAIL: the kit drc check did not find release 2.0's faults at its macro edges"; exit 1; fi

# Workload power in func_lo of each release's final netlists (not run by make signoff)
.PHONY: power-func-lo-r15 power-func-lo-r21
power-func-lo-r15: $(R15_SRC)/applied
	$(MAKE) --no-print-directory power-func-lo POWER_SOURCE=$(R15_SRC) POWER_TOP_SIGNOFF=$(R15_TOP_SIGNOFF) \
	  POWER_CHANNEL_SIGNOFF=$(R15_CHANNEL_SIGNOFF) POWER_CHANNEL_VIEWS=$(REC_CHANNEL_DIR) POWER_WORK=$(R15_DIR)/power_func_lo

power-func-lo-r21: $(R21_SRC)/applied
	$(MAKE) --no-print-directory power-func-lo POWER_SOURCE=$(R21_SRC) POWER_TOP_SIGNOFF=$(R21_TOP_SIGNOFF) \
	  POWER_CHANNEL_SIGNOFF=$(R21_CHANNEL_SIGNOFF) POWER_CHANNEL_VIEWS=$(WIDE_CHANNEL_DIR) POWER_WORK=$(R21_DIR)/power_func_lo \
	  POWER_CASES=$(R21_SRC)/$(WIDE_CASES)
