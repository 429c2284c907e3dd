# Wareham-ACQ build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
-include flow/flow.mk

CHANNEL_DIR ?= build/acq_channel
TOP_DIR ?= build/wareham_acq
MODES := func_hi func_lo scan_shift

# RTL lists, kept in the design files
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TOP_RTL := $(call json_list,design.json)
CHANNEL_RTL := $(call json_list,designs/acq_channel.json)

CHANNEL_SDC_FILES := $(foreach mode,$(MODES),constraints/acq_channel_$(mode).sdc)

# Last layout of the CI flow
CHANNEL_CI_LAYOUT := $(CHANNEL_DIR)/scan_stitch.def

.PHONY: tm2-spacing own-checks unit-tests reset-xcheck scan-shift flat-timing handoff ci-model help synth-channel synth-top bench equiv-channel early early-channel early-top \
	check-channel-placed check-floorplan ci ci-design signoff signoff-channel signoff-top

help:
	@echo "synth-channel synth-top bench equiv-channel early ci signoff"
	@echo "layout targets: floorplan-channel global-place-channel place-channel floorplan-top global-place-top place-top"

# Build folder
# build/ is normally a link to a cache disk; a fresh checkout gets a plain folder.
build:
	@[ -d build ] || mkdir build

# Synthesis
$(CHANNEL_DIR)/synth.v: $(CHANNEL_RTL) $(wildcard constraints/acq_channel_*.sdc) designs/acq_channel.json tools/synth.tcl | build
	@mkdir -p $(CHANNEL_DIR)
	$(call synthesize,acq_channel,$(CHANNEL_DIR),constraints/acq_channel_func_hi.sdc,,rst_core_n,$(CHANNEL_RTL))

$(TOP_DIR)/synth.v: $(TOP_RTL) $(wildcard constraints/wareham_acq_*.sdc) design.json tools/synth.tcl | build
	@mkdir -p $(TOP_DIR)
	$(call synthesize,wareham_acq,$(TOP_DIR),constraints/wareham_acq_func_hi.sdc,acq_channel,rst_n hresetn trk_rst_n,$(TOP_RTL))

synth-channel: $(CHANNEL_DIR)/synth.v
	@cat $(CHANNEL_DIR)/synth_count.txt

synth-top: $(TOP_DIR)/synth.v
	@cat $(TOP_DIR)/synth_count.txt

# Testbench
bench:
	tests/run_bench.sh

# Equivalence of the CI layout of the partition with its RTL
equiv-channel: $(CHANNEL_DIR)/scan_stitch.odb
	$(call prove_equivalence,acq_channel,$(CHANNEL_CI_LAYOUT),$(CHANNEL_DIR)/stages,$(CHANNEL_DIR)/equiv,clk_core,rst_core_n,$(CHANNEL_RTL))

# Constraint checks before routing, on the CI layout of the partition and
# on the synthesized top
early: early-channel early-top

early-channel: $(CHANNEL_DIR)/scan_stitch.odb
	signoff run signoff/acq_channel.toml --early $(CHANNEL_CI_LAYOUT)

early-top: $(TOP_DIR)/synth.v
	signoff run signoff/wareham_acq.toml --early $(TOP_DIR)/synth.v

# Placed partition against its constraints, macros and supplies
check-channel-placed: $(CHANNEL_DIR)/scan_stitch.odb
	$(call check_placed,acq_channel,$(CHANNEL_CI_LAYOUT),$(CHANNEL_SDC_FILES))

check-floorplan: $(CHANNEL_DIR)/scan_stitch.odb
	python3 tests/check_floorplan.py acq_channel --def $(CHANNEL_CI_LAYOUT)

# What CI runs
ci-design: | build
	signoff run signoff/wareham_acq.toml --only lock,design,bench,mutants

ci-model:
	python3 model/check_model.py

ci: ci-model ci-design
	$(MAKE) global-place-channel
	$(MAKE) check-channel-placed
	$(MAKE) equiv-channel
	$(MAKE) early
	$(MAKE) check-floorplan

# Full sign-off of both levels, then the project's own checks on the
# netlists and parasitics that sign-off exported
signoff: signoff-channel signoff-top own-checks

own-checks: unit-tests reset-xcheck scan-shift flat-timing tm2-spacing

tm2-spacing: $(TOP_DIR)/final.def
	python3 tests/check_tm2_spacing.py $(TOP_DIR)/final.def

unit-tests:
	python3 model/check_model.py
	tests/clock_mux/run.sh
	tests/channel/run.sh

reset-xcheck:
	$(reset_xcheck)

scan-shift: $(CHANNEL_DIR)/final.v $(TOP_DIR)/final.v
	$(scan_shift) acq_channel
	$(scan_shift) wareham_acq

flat-timing:
	$(flat_timing)

# Hand-off views for chip integration
HANDOFF_DIR := build/handoff
handoff: $(TOP_DIR)/final.gds views-top views-channel
	@mkdir -p $(HANDOFF_DIR)
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/wareham_acq.gds
	cp $(TOP_DIR)/wareham_acq.lef $(TOP_DIR)/wareham_acq_slow.lib $(TOP_DIR)/wareham_acq_typ.lib \
	  $(TOP_DIR)/wareham_acq_fast.lib $(HANDOFF_DIR)/
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/wareham_acq.v
	cp $(TOP_DIR)/final.spef $(HANDOFF_DIR)/wareham_acq.spef
	cp $(CHANNEL_DIR)/final.gds $(HANDOFF_DIR)/acq_channel.gds
	cp $(CHANNEL_DIR)/acq_channel.lef $(CHANNEL_DIR)/acq_channel_slow.lib $(CHANNEL_DIR)/acq_channel_typ.lib \
	  $(CHANNEL_DIR)/acq_channel_fast.lib $(HANDOFF_DIR)/
	cp $(CHANNEL_DIR)/final.v $(HANDOFF_DIR)/acq_channel.v
	cp $(CHANNEL_DIR)/final.spef $(HANDOFF_DIR)/acq_channel.spef
	for mode in $(MODES); do \
	  cp constraints/wareham_acq_$$mode.sdc constraints/acq_channel_$$mode.sdc $(HANDOFF_DIR)/; \
	done
	cp constraints/wareham_acq_common.sdc constraints/wareham_acq_functional.sdc \
	  constraints/acq_channel_common.sdc $(HANDOFF_DIR)/

signoff-channel: $(CHANNEL_DIR)/final.gds
	signoff run signoff/acq_channel.toml

signoff-top: $(TOP_DIR)/final.gds $(CHANNEL_DIR)/acq_channel.lef $(foreach corner,slow typ fast,$(CHANNEL_DIR)/acq_channel_$(corner).lib)
	signoff run signoff/wareham_acq.toml
