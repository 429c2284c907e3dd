# Release 1.2: activity clock gating, a new layout of both levels

LP_DIR := build/low_power
LP_SRC := $(LP_DIR)/src
LP_CHANNEL_DIR := $(LP_DIR)/acq_channel
LP_TOP_DIR := $(LP_DIR)/wareham_acq
LP_PATCHES := eco/profile_span/rtl.patch eco/profile_span/bench.patch eco/low_power/rtl.patch
LP_COPIED := rtl tb tests model design.json designs
LP_COPIED_FILES := $(shell find $(LP_COPIED) -type f 2>/dev/null)

.PHONY: lp-patches lp-check-patches lp-synth layout-channel-low-power layout-top-low-power layout-low-power \
	global-place-channel-low-power early-channel-low-power

# Patched copy: the release 1.1 sources, then the gating patch
$(LP_SRC)/applied: $(LP_PATCHES) $(LP_COPIED_FILES) | build
	@echo "applying $(LP_PATCHES) to $(LP_SRC)"
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	@cp -r $(LP_COPIED) $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(LP_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

# Design files of both levels; the partition runs the top's bench runs of release 1.1
$(LP_DIR)/design.json: $(LP_SRC)/applied eco/low_power/design_json.py
	python3 eco/low_power/design_json.py $(LP_SRC)/design.json --prefix $(LP_SRC) --out $@

$(LP_DIR)/acq_channel.json: $(LP_DIR)/design.json eco/low_power/design_json.py
	python3 eco/low_power/design_json.py $(LP_SRC)/designs/acq_channel.json --prefix $(LP_SRC) --runs-from $(LP_DIR)/design.json --out $@

lp-patches: $(LP_DIR)/design.json $(LP_DIR)/acq_channel.json

# The patches must apply in turn to a clean checkout without offset or fuzz
lp-check-patches:
	@rm -rf $(LP_DIR)/patch_check && mkdir -p $(LP_DIR)/patch_check
	@cp -r $(LP_COPIED) $(LP_DIR)/patch_check/
	@for patch in $(LP_PATCHES); do \
	  out=$$(patch -p1 -F0 --no-backup-if-mismatch -d $(LP_DIR)/patch_check < $$patch) || { echo "$$out"; echo "FAIL: $$patch does not apply"; exit 1; }; \
	  if grep -q -e offset -e fuzz <<< "$$out"; then echo "$$out"; echo "FAIL: $$patch applies only with offset or fuzz"; exit 1; fi; \
	  echo "PASS: $$patch applies cleanly"; \
	done

# The release's own make run on the copy: same rules, scripts and settings, own folders
LP_MAKE = $(MAKE) --no-print-directory CHANNEL_DIR=$(LP_CHANNEL_DIR) TOP_DIR=$(LP_TOP_DIR) \
	CHANNEL_JSON=$(LP_DIR)/acq_channel.json TOP_JSON=$(LP_DIR)/design.json RELEASE_FLOW=eco/low_power

lp-synth: lp-patches
	$(LP_MAKE) synth-channel synth-top

# The release 1.1 ports, which these layouts keep, come from the release layouts' grid stage
global-place-channel-low-power: lp-patches $(CHANNEL_DIR)/pdn.odb
	$(LP_MAKE) global-place-channel

layout-channel-low-power: lp-patches $(CHANNEL_DIR)/pdn.odb
	$(LP_MAKE) route-channel views-channel

layout-top-low-power: layout-channel-low-power $(TOP_DIR)/pdn.odb
	$(LP_MAKE) route-top views-top

layout-low-power: layout-top-low-power

# Constraints and taps of the placed partition, before routing
early-channel-low-power: global-place-channel-low-power
	signoff run signoff/acq_channel_low_power.toml --early $(LP_CHANNEL_DIR)/scan_stitch.def \
	  --out build/signoff/acq_channel_low_power.early

# Sign-off of both levels, the partition first, since the top counts its power
LP_CHANNEL_SIGNOFF := build/signoff/acq_channel_low_power
LP_TOP_SIGNOFF := build/signoff/wareham_acq_low_power

.PHONY: signoff-low-power signoff-channel-low-power signoff-top-low-power own-checks-low-power \
	unit-tests-low-power reset-xcheck-low-power scan-shift-low-power flat-timing-low-power \
	tm2-spacing-low-power floorplan-low-power clock-switch-routed-low-power equiv-gated-low-power

signoff-low-power: signoff-channel-low-power signoff-top-low-power

signoff-channel-low-power: layout-channel-low-power
	signoff run signoff/acq_channel_low_power.toml $(SIGNOFF_FLAGS)

signoff-top-low-power: layout-top-low-power
	signoff run signoff/wareham_acq_low_power.toml $(SIGNOFF_FLAGS)

# Own checks on the release 1.2 layouts and sources, from the netlists and parasitics that sign-off exported
own-checks-low-power: equiv-gated-low-power unit-tests-low-power reset-xcheck-low-power scan-shift-low-power flat-timing-low-power \
	tm2-spacing-low-power floorplan-low-power clock-switch-routed-low-power

# Enable-gated modules against release 1.1, module by module
equiv-gated-low-power: $(LP_SRC)/applied $(ECO_SRC)/applied
	$(prove_gated) $(ECO_SRC) $(LP_SRC) $(LP_DIR)/prove_gated

unit-tests-low-power: $(LP_SRC)/applied
	cd $(LP_SRC) && python3 model/check_model.py
	cd $(LP_SRC) && WORK=$(CURDIR)/$(LP_DIR)/channel_tests tests/channel/run.sh
	cd $(LP_SRC) && BUILD_DIR=$(CURDIR)/$(LP_DIR)/top_smoke tests/top/run.sh
	BUILD_DIR=$(LP_DIR)/reset_hold tests/reset_hold/run.sh --mutants $(LP_SRC)

reset-xcheck-low-power: $(LP_SRC)/applied
	BUILD_DIR=$(LP_DIR) $(reset_xcheck) $$(find $(LP_SRC)/rtl -name '*.sv' | sort)

scan-shift-low-power:
	BUILD_DIR=$(LP_DIR) $(scan_shift) acq_channel $(LP_CHANNEL_SIGNOFF)/layout/final.v
	BUILD_DIR=$(LP_DIR) $(scan_shift) wareham_acq $(LP_TOP_SIGNOFF)/layout/final.v $(LP_CHANNEL_SIGNOFF)/layout/final.v

flat-timing-low-power:
	$(flat_timing) -top wareham_acq \
	  -top_netlist $(LP_TOP_SIGNOFF)/layout/final.v -block_netlist $(LP_CHANNEL_SIGNOFF)/layout/final.v \
	  -top_spef slow=$(LP_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef -top_spef fast=$(LP_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  -block_spef slow=$(LP_CHANNEL_SIGNOFF)/parasitics/slow_1p08V_125C.spef -block_spef fast=$(LP_CHANNEL_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  $(foreach mode,$(MODES),-sdc $(mode)=constraints/wareham_acq_$(mode).sdc) -work $(LP_DIR)/flat_timing

tm2-spacing-low-power: $(LP_TOP_DIR)/final.def
	python3 tests/check_tm2_spacing.py $(LP_TOP_DIR)/final.def

floorplan-low-power:
	python3 tests/check_floorplan.py acq_channel --build $(LP_DIR)
	python3 tests/check_floorplan.py wareham_acq --build $(LP_DIR)

clock-switch-routed-low-power:
	$(clock_switch_routed) $(LP_TOP_SIGNOFF)/layout/final.v $(LP_CHANNEL_SIGNOFF)/layout/final.v \
	  $(LP_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(LP_CHANNEL_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(LP_DIR)/clock_switch_routed
