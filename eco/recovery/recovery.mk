# Release 1.3: area and routability recovery, with spare cells, a new layout of both levels

REC_DIR ?= build/recovery
REC_CHANNEL_DIR := $(REC_DIR)/acq_channel
REC_TOP_DIR := $(REC_DIR)/wareham_acq

.PHONY: rec-synth rec-synth-channel rec-pins-channel layout-channel-recovery layout-top-recovery layout-recovery global-place-channel-recovery \
	early-channel-recovery layout-figures-recovery

# The release's own make run: release 1.2's sources and synthesis, this release's layout settings
REC_MAKE = $(MAKE) --no-print-directory CHANNEL_DIR=$(REC_CHANNEL_DIR) TOP_DIR=$(REC_TOP_DIR) \
	CHANNEL_JSON=$(REC_DIR)/acq_channel.json TOP_JSON=$(REC_DIR)/design.json CHANNEL_RTL= TOP_RTL= RELEASE_FLOW=eco/recovery

# Take release 1.2's synthesis netlists and design files, copied only when their content changes, so that
# the release's own make run never synthesizes and redoes its stages only for a new netlist
# $(call take_synthesis,LEVEL,DESIGN_FILE)
take_synthesis = @mkdir -p $(REC_DIR)/$(1); \
	if ! cmp -s $(LP_DIR)/$(2) $(REC_DIR)/$(2) || ! cmp -s $(LP_DIR)/$(1)/synth.v $(REC_DIR)/$(1)/synth.v; then \
	  echo "taking release 1.2's synthesis of $(1)"; cp $(LP_DIR)/$(2) $(REC_DIR)/$(2) && cp $(LP_DIR)/$(1)/synth* $(REC_DIR)/$(1)/; \
	fi

rec-synth-channel: lp-patches
	$(LP_MAKE) synth-channel
	$(call take_synthesis,acq_channel,acq_channel.json)

rec-synth: rec-synth-channel
	$(LP_MAKE) synth-top
	$(call take_synthesis,wareham_acq,design.json)

# The ports and outline of release 1.2's layouts, which these keep
rec-pins-channel: lp-patches $(CHANNEL_DIR)/pdn.odb
	$(LP_MAKE) $(LP_CHANNEL_DIR)/pdn.odb

global-place-channel-recovery: rec-synth-channel rec-pins-channel
	$(REC_MAKE) global-place-channel

layout-channel-recovery: rec-synth-channel layout-channel-low-power
	$(REC_MAKE) route-channel views-channel $(REC_CHANNEL_DIR)/spare_cells.csv

layout-top-recovery: rec-synth layout-channel-recovery layout-top-low-power
	$(REC_MAKE) route-top views-top $(REC_TOP_DIR)/spare_cells.csv

layout-recovery: layout-top-recovery

# Layout figures that sign-off does not give: overflow, hold buffers, lockup latches, chains, spare cells
layout-figures-recovery:
	python3 flow/layout_figures.py $(REC_CHANNEL_DIR)
	python3 flow/layout_figures.py $(REC_TOP_DIR) --top

# Constraints and taps of the placed partition, before routing
early-channel-recovery: global-place-channel-recovery
	signoff run signoff/acq_channel_recovery.toml --early $(REC_CHANNEL_DIR)/scan_stitch.def \
	  --out build/signoff/acq_channel_recovery.early

# Sign-off of both levels, the partition first, since the top counts its power
REC_CHANNEL_SIGNOFF := build/signoff/acq_channel_recovery
REC_TOP_SIGNOFF := build/signoff/wareham_acq_recovery

.PHONY: signoff-recovery signoff-channel-recovery signoff-top-recovery own-checks-recovery equiv-top-wiring \
	reset-xcheck-recovery scan-shift-recovery flat-timing-recovery tm2-spacing-recovery floorplan-recovery \
	clock-switch-routed-recovery

signoff-recovery: signoff-channel-recovery signoff-top-recovery

signoff-channel-recovery: layout-channel-recovery
	signoff run signoff/acq_channel_recovery.toml $(SIGNOFF_FLAGS)

signoff-top-recovery: layout-top-recovery
	signoff run signoff/wareham_acq_recovery.toml $(SIGNOFF_FLAGS)

# Own checks on the release 1.3 layouts, from the netlists and parasitics that sign-off exported
own-checks-recovery: equiv-top-wiring reset-xcheck-recovery scan-shift-recovery flat-timing-recovery tm2-spacing-recovery \
	floorplan-recovery clock-switch-routed-recovery

# The top's own wiring in releases 1.2 and 1.3 (one synthesis) against release 1.1
equiv-top-wiring: $(LP_SRC)/applied $(ECO_SRC)/applied
	$(prove_top_wiring) $(ECO_SRC) $(LP_SRC) $(REC_DIR)/top_wiring

reset-xcheck-recovery: $(LP_SRC)/applied
	BUILD_DIR=$(REC_DIR) $(reset_xcheck) $$(find $(LP_SRC)/rtl -name '*.sv' | sort)

scan-shift-recovery:
	BUILD_DIR=$(REC_DIR) $(scan_shift) acq_channel $(REC_CHANNEL_SIGNOFF)/layout/final.v
	BUILD_DIR=$(REC_DIR) $(scan_shift) wareham_acq $(REC_TOP_SIGNOFF)/layout/final.v $(REC_CHANNEL_SIGNOFF)/layout/final.v

flat-timing-recovery:
	$(flat_timing) -top wareham_acq \
	  -top_netlist $(REC_TOP_SIGNOFF)/layout/final.v -block_netlist $(REC_CHANNEL_SIGNOFF)/layout/final.v \
	  -top_spef slow=$(REC_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef -top_spef fast=$(REC_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  -block_spef slow=$(REC_CHANNEL_SIGNOFF)/parasitics/slow_1p08V_125C.spef -block_spef fast=$(REC_CHANNEL_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  $(foreach mode,$(MODES),-sdc $(mode)=constraints/wareham_acq_$(mode).sdc) -work $(REC_DIR)/flat_timing

tm2-spacing-recovery: $(REC_TOP_DIR)/final.def
	python3 tests/check_tm2_spacing.py $(REC_TOP_DIR)/final.def

floorplan-recovery:
	python3 tests/check_floorplan.py acq_channel --build $(REC_DIR)
	python3 tests/check_floorplan.py wareham_acq --build $(REC_DIR)

clock-switch-routed-recovery:
	$(clock_switch_routed) $(REC_TOP_SIGNOFF)/layout/final.v $(REC_CHANNEL_SIGNOFF)/layout/final.v \
	  $(REC_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(REC_CHANNEL_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(REC_DIR)/clock_switch_routed
