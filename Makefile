# Wareham-ACQ build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
-include flow/flow.mk
include eco/profile_span/profile_span.mk
include eco/low_power/low_power.mk
include eco/recovery/recovery.mk
include eco/replaced_flags/replaced_flags.mk
include eco/wide/wide.mk
include eco/repair/repair.mk

CHANNEL_DIR ?= build/acq_channel
TOP_DIR ?= build/wareham_acq
MODES := func_hi func_lo scan_shift scan_capture

# RTL lists, kept in the design files
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TOP_JSON ?= design.json
CHANNEL_JSON ?= designs/acq_channel.json
TOP_RTL := $(call json_list,$(TOP_JSON))
CHANNEL_RTL := $(call json_list,$(CHANNEL_JSON))

CHANNEL_SDC_FILES := $(foreach mode,$(MODES),constraints/acq_channel_$(mode).sdc)

# Last layout of the CI flow
CHANNEL_CI_LAYOUT := $(CHANNEL_DIR)/scan_stitch.def

.PHONY: tm2-spacing clock-switch-routed own-checks unit-tests reset-xcheck scan-shift flat-timing power-func-lo handoff handoff-1.1 handoff-1.0 ci-model help \
	ci-design-low-power ci-design-top-low-power ci-design-channel-low-power ci-layout-low-power ci-layout-recovery synth-channel synth-top bench equiv-channel early early-channel early-top \
	check-channel-placed check-floorplan ci ci-design ci-design-top ci-design-channel ci-design-eco ci-design-replaced-flags ci-layout signoff signoff-channel signoff-top \
	signoff-all release-gds handoff-1.2 handoff-1.3 handoff-1.4 handoff-2.0 handoff-1.5 handoff-2.1

help:
	@echo "synth-channel synth-top bench equiv-channel early ci signoff"
	@echo "layout targets: floorplan-channel global-place-channel place-channel floorplan-top global-place-top place-top"

# Build folder
# build/ is normally a link to a cache disk; a fresh checkout gets a plain folder.
build:
	@[ -d build ] || mkdir build

# Synthesis
$(CHANNEL_DIR)/synth.v: $(CHANNEL_RTL) $(wildcard constraints/acq_channel_*.sdc) $(CHANNEL_JSON) tools/synth.tcl | build
	@mkdir -p $(CHANNEL_DIR)
	$(call synthesize,acq_channel,$(CHANNEL_DIR),constraints/acq_channel_func_hi.sdc,,rst_core_n,$(CHANNEL_RTL))

$(TOP_DIR)/synth.v: $(TOP_RTL) $(wildcard constraints/wareham_acq_*.sdc) $(TOP_JSON) tools/synth.tcl | build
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
# The function checks of both levels and the layout steps run side by side,
# each on four cores, with sign-off's mutant check as the requirements ask.
# CI runs over its 20-minute aim with it (see the README's open items).
CI_CHECKS := lock,design,bench,mutants,coverage

ci-design: | build
	$(MAKE) -j2 ci-design-top ci-design-channel

ci-design-top: | build
	signoff run signoff/wareham_acq.toml -j 4 --only $(CI_CHECKS) --out build/signoff/ci-wareham_acq

ci-design-channel: | build
	signoff run signoff/acq_channel.toml -j 4 --only $(CI_CHECKS) --out build/signoff/ci-acq_channel

# The patched copy of the profile span ECO
ci-design-eco: eco-check-patches
	$(MAKE) eco-patches
	signoff run signoff/wareham_acq_profile_span.toml -j 3 --only $(CI_CHECKS) --out build/signoff/ci-wareham_acq_profile_span

# Release 1.2 copy, whose partition releases 1.3 and 1.4 keep: the partition's function checks, and
# the partition placed and checked early. The top's function checks, which release 1.4 supersedes,
# run in make signoff-all with releases 1.2 and 1.3.
ci-design-low-power: lp-check-patches
	$(MAKE) lp-patches
	$(MAKE) ci-design-channel-low-power ci-layout-low-power ci-layout-recovery

ci-design-top-low-power: | build
	signoff run signoff/wareham_acq_low_power.toml -j 4 --only $(CI_CHECKS) --out build/signoff/ci-wareham_acq_low_power

ci-design-channel-low-power: | build
	signoff run signoff/acq_channel_low_power.toml -j $(CI_JOBS_1.4_CHANNEL) --only $(CI_CHECKS) --out build/signoff/ci-acq_channel_low_power

ci-layout-low-power: lp-patches
	$(MAKE) early-channel-low-power

# Release 1.3 partition placed and checked early
ci-layout-recovery: lp-patches
	$(MAKE) early-channel-recovery

# Release 1.4 copy: the patches apply cleanly, then the top's function checks. The release 1.1 copy's
# function checks, which release 1.4 supersedes, run in make signoff-all with that release's sign-off.
ci-design-replaced-flags: rf-check-patches eco-check-patches
	$(MAKE) rf-patches
	signoff run signoff/wareham_acq_replaced_flags.toml -j $(CI_JOBS_1.4_TOP) --only $(CI_CHECKS) --out build/signoff/ci-wareham_acq_replaced_flags

ci-model:
	python3 model/check_model.py

ci-layout: | build
	$(MAKE) global-place-channel
	$(MAKE) check-channel-placed
	$(MAKE) equiv-channel
	$(MAKE) early
	$(MAKE) check-floorplan

# Current releases only: release 1.5's top and partition (the release 1.3 netlist with the repaired sources)
# with the 1.3 partition placed, and release 2.1's top and partition (the release 2.0 netlist with the
# repaired sources) with the 2.0 partition placed. The copies of the earlier releases, which these supersede,
# are checked in make signoff-all, whose sign-off runs include their function checks.
# Cores of each function check run; the two tops have the most mutants to run
CI_JOBS_1.5_TOP ?= 4
CI_JOBS_1.5_CHANNEL ?= 4
CI_JOBS_2.1_TOP ?= 4
CI_JOBS_2.1_CHANNEL ?= 3

ci: ci-model | build
	$(MAKE) --no-print-directory lp-patches rf-patches wide-patches repair-patches
	$(MAKE) -j6 ci-design-r15 ci-design-channel-r15 ci-design-r21 ci-design-channel-r21 ci-layout-wide

# Sign-off of the current release of each line, release 1.5 (the release 1.3 partition and the 1.5 top) and
# release 2.1 (the release 2.0 partition and the 2.1 top), with the project's own checks on both current tops.
# Each line rebuilds its earlier releases, lays out its new top and signs off both levels, the partition
# first, since the top counts its power; the two lines run side by side, each sign-off on seven cores. The
# earlier releases' GDS are then checked against their records, and the repaired partitions' synthesis
# against their releases' netlists.
SIGNOFF_JOBS ?= 7

signoff:
	$(MAKE) --no-print-directory -j2 line-1.x line-2.x
	$(MAKE) --no-print-directory release-gds-check channel-netlist-unchanged

# Each line's steps run in a make of their own, one at a time, since the releases of a line share
# folders and a parallel make would build them twice at once
.PHONY: line-1.x line-2.x own-checks-current-1.5 own-checks-current-2.1 release-gds-1.x release-gds-check
line-1.x:
	$(MAKE) --no-print-directory -j1 release-gds-1.x
	$(MAKE) --no-print-directory -j1 layout-top-r15
	$(MAKE) --no-print-directory -j1 signoff-channel-r15 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)"
	$(MAKE) --no-print-directory -j1 signoff-top-r15 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)"
	$(MAKE) --no-print-directory -j1 own-checks-current-1.5

line-2.x:
	$(MAKE) --no-print-directory -j1 layout-wide
	$(MAKE) --no-print-directory -j1 layout-top-r21
	$(MAKE) --no-print-directory -j1 signoff-channel-r21 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)"
	$(MAKE) --no-print-directory -j1 signoff-top-r21 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)"
	$(MAKE) --no-print-directory -j1 own-checks-current-2.1

own-checks-current-1.5:
	$(MAKE) --no-print-directory -j1 own-checks-r15

own-checks-current-2.1:
	$(MAKE) --no-print-directory -j1 own-checks-r21 repair-tests-before macro-edges-before

# Every laid-out release's sign-off: releases 1.0, 1.2, 1.3 and 2.0 again, then releases 1.5 and 2.1.
# The metal-only ECOs of releases 1.1 and 1.4, which no current layout needs, are left out (see the README).
signoff-all: release-gds signoff-channel signoff-top own-checks signoff-low-power own-checks-low-power \
	signoff-recovery own-checks-recovery signoff-wide own-checks-wide \
	signoff-r15 own-checks-r15 signoff-r21 own-checks-r21 repair-tests-before channel-netlist-unchanged

# Releases 1.0, 1.2, 1.3 and 2.0 rebuilt from this checkout, against the GDS of their release records
release-gds-1.x: $(CHANNEL_DIR)/final.gds $(TOP_DIR)/final.gds layout-low-power layout-recovery

release-gds: release-gds-1.x layout-wide
	$(MAKE) --no-print-directory release-gds-check

release-gds-check:
	sha256sum -c runs/release-gds.sha256

own-checks: unit-tests reset-xcheck scan-shift flat-timing tm2-spacing clock-switch-routed

tm2-spacing: $(TOP_DIR)/final.def
	python3 tests/check_tm2_spacing.py $(TOP_DIR)/final.def

unit-tests:
	python3 model/check_model.py
	tests/clock_mux/run.sh
	tests/channel/run.sh
	tests/top/run.sh

reset-xcheck:
	$(reset_xcheck)

scan-shift: $(CHANNEL_DIR)/final.v $(TOP_DIR)/final.v
	$(scan_shift) acq_channel
	$(scan_shift) wareham_acq

flat-timing:
	$(flat_timing)

# Workload power in func_lo, from the netlists and parasitics that sign-off exported.
# Release 1.1 by default; give another release's sources, sign-off runs and partition views, and its
# case folder where the sources' own tests/cases do not hold its cases.
POWER_SOURCE ?= $(ECO_DIR)/src
POWER_TOP_SIGNOFF ?= build/signoff/wareham_acq_profile_span
POWER_CHANNEL_SIGNOFF ?= build/signoff/acq_channel
POWER_CHANNEL_VIEWS ?= $(CHANNEL_DIR)
POWER_WORK ?= build/power_func_lo
POWER_CASES ?=

power-func-lo:
	tests/power_func_lo/run.sh $(if $(POWER_CASES),--cases $(POWER_CASES)) $(POWER_SOURCE) $(POWER_TOP_SIGNOFF) \
	  $(POWER_CHANNEL_SIGNOFF) $(POWER_CHANNEL_VIEWS) $(POWER_WORK)

clock-switch-routed:
	$(clock_switch_routed)

# Hand-off views for chip integration
HANDOFF_DIR := build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_RUN = $(PNR) -threads 4 -no_init -exit
HANDOFF_EXTRACT = openroad -threads 4 -no_init -exit
# The power report runs in the open timer, as sign-off's does. The router's timer counts a cell pin's
# internal power group without a when condition only in states that no conditional group covers, so
# it gave each flop about half of sign-off's clock pin power (9.785 mW for the partition, not 13.747).
HANDOFF_POWER = openroad -threads 4 -no_init -exit
HANDOFF_CORNERS := slow typ fast

# Modes of a level
handoff_modes = $(MODES)

# One session of a hand-off script, its log in the work folder and its summary lines on the screen
# $(call handoff_session,LEVEL,BUILD,ENV,SCRIPT,LOG[,PROGRAM])
handoff_session = echo "$(4) -> $(HANDOFF_WORK)/$(1)/$(5).log"; \
	LEVEL=$(1) BUILD_DIR=$(2) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) $(3) \
	  $(or $(6),$(HANDOFF_RUN)) $(4) > $(HANDOFF_WORK)/$(1)/$(5).log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(1)/$(5).log; exit 1; }; \
	grep -E '^(Mode|Wrote|Power|Total|Leaving|Note)' $(HANDOFF_WORK)/$(1)/$(5).log || true

# Views, netlists, parasitics, constraints, reports and manifest of one level, with its sign-off
# run under build/signoff/SIGNOFF_NAME (the level's name unless given)
# $(call hand_off,LEVEL,BUILD,OTHER_SIGNOFF_REPORTS,SIGNOFF_NAME)
define hand_off
	@echo "Hand-off of $(1) from $(2) to $(HANDOFF_DIR)/$(1)"
	@mkdir -p $(HANDOFF_DIR)/$(1)/reports $(HANDOFF_WORK)/$(1)
	cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/$(1).lef $(foreach corner,slow typ fast,$(2)/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/
	@$(call handoff_session,$(1),$(2),,flow/handoff_netlists.tcl,netlists)
	@echo "flow/extract.tcl -> $(HANDOFF_WORK)/$(1)/parasitics.log"; \
	LEVEL=$(1) BUILD_DIR=$(2) DEF_FILE=$(2)/final.def SPEF_STEM=$(HANDOFF_WORK)/$(1)/$(1) CORNERS="$(HANDOFF_CORNERS)" \
	  $(HANDOFF_EXTRACT) flow/extract.tcl > $(HANDOFF_WORK)/$(1)/parasitics.log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(1)/parasitics.log; exit 1; }; \
	grep '^Wrote' $(HANDOFF_WORK)/$(1)/parasitics.log
	mv $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(1)_$(corner).spef) $(HANDOFF_DIR)/$(1)/
	@$(call handoff_session,$(1),$(2),,flow/handoff_estimates.tcl,estimates)
	@for mode in $(call handoff_modes,$(1)); do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,$(1),$(2),MODE=$$mode CORNER=$$corner SDC_FILE=constraints/$(1)_$$mode.sdc,flow/handoff_sdc.tcl,sdc_$${mode}_$$corner); \
	  $(call handoff_session,$(1),$(2),MODE=$$mode CORNER=$$corner,flow/handoff_timing.tcl,timing_$${mode}_$$corner); \
	done; done
	python3 flow/handoff_slack.py $(1) --work $(HANDOFF_WORK)/$(1) --signoff build/signoff/$(or $(4),$(1))/report.json \
	  --modes $(call handoff_modes,$(1)) --corners $(HANDOFF_CORNERS) --out $(HANDOFF_DIR)/$(1)/reports/$(1)_slack.txt
	@$(call handoff_session,$(1),$(2),MODE=func_hi ACTIVITY=build/signoff/$(or $(4),$(1))/activity/activity.tcl \
	  PARTITION_POWER=$(HANDOFF_WORK)/acq_channel/power_total.txt,flow/handoff_power.tcl,power,$(HANDOFF_POWER))
	python3 flow/handoff_manifest.py $(1) --folder $(HANDOFF_DIR)/$(1) --signoff build/signoff/$(or $(4),$(1))/report.json \
	  $(if $(3),--also $(3))
endef

# The current release of each line, each in a folder of its own: release 1.5, the repaired top with
# release 1.3's partition, and release 2.1, the repaired 32-delay top with release 2.0's partition
handoff: handoff-1.5 handoff-2.1

handoff-1.5: HANDOFF_DIR := build/handoff/release-1.5
handoff-1.5: layout-top-r15
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/acq_channel $(HANDOFF_DIR)/wareham_acq
	cp $(REC_CHANNEL_DIR)/spare_cells.csv $(HANDOFF_DIR)/acq_channel/acq_channel_spare_cells.csv
	cp $(R15_TOP_DIR)/spare_cells.csv $(HANDOFF_DIR)/wareham_acq/wareham_acq_spare_cells.csv
	$(call hand_off,acq_channel,$(REC_CHANNEL_DIR),build/signoff/wareham_acq_repair/report.json,acq_channel_repair)
	$(call hand_off,wareham_acq,$(R15_TOP_DIR),,wareham_acq_repair)

handoff-2.1: HANDOFF_DIR := build/handoff/release-2.1
handoff-2.1: layout-top-r21
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/acq_channel $(HANDOFF_DIR)/wareham_acq
	cp $(WIDE_CHANNEL_DIR)/spare_cells.csv $(HANDOFF_DIR)/acq_channel/acq_channel_spare_cells.csv
	cp $(R21_TOP_DIR)/spare_cells.csv $(HANDOFF_DIR)/wareham_acq/wareham_acq_spare_cells.csv
	$(call hand_off,acq_channel,$(WIDE_CHANNEL_DIR),build/signoff/wareham_acq_wide_repair/report.json,acq_channel_wide_repair)
	$(call hand_off,wareham_acq,$(R21_TOP_DIR),,wareham_acq_wide_repair)

handoff-1.4: HANDOFF_DIR := build/handoff/release-1.4
handoff-1.4: rf-views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/acq_channel $(HANDOFF_DIR)/wareham_acq
	cp $(REC_CHANNEL_DIR)/spare_cells.csv $(HANDOFF_DIR)/acq_channel/acq_channel_spare_cells.csv
	cp $(RF_TOP_DIR)/spare_cells.csv $(HANDOFF_DIR)/wareham_acq/wareham_acq_spare_cells.csv
	$(call hand_off,acq_channel,$(REC_CHANNEL_DIR),build/signoff/wareham_acq_replaced_flags/report.json,acq_channel_recovery)
	$(call hand_off,wareham_acq,$(RF_TOP_DIR),,wareham_acq_replaced_flags)

handoff-2.0: HANDOFF_DIR := build/handoff/release-2.0
handoff-2.0: layout-wide
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/acq_channel $(HANDOFF_DIR)/wareham_acq
	cp $(WIDE_CHANNEL_DIR)/spare_cells.csv $(HANDOFF_DIR)/acq_channel/acq_channel_spare_cells.csv
	cp $(WIDE_TOP_DIR)/spare_cells.csv $(HANDOFF_DIR)/wareham_acq/wareham_acq_spare_cells.csv
	$(call hand_off,acq_channel,$(WIDE_CHANNEL_DIR),build/signoff/wareham_acq_wide/report.json,acq_channel_wide)
	$(call hand_off,wareham_acq,$(WIDE_TOP_DIR),,wareham_acq_wide)

handoff-1.3: HANDOFF_DIR := build/handoff-1.3
handoff-1.3: layout-recovery
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/acq_channel $(HANDOFF_DIR)/wareham_acq
	cp $(REC_CHANNEL_DIR)/spare_cells.csv $(HANDOFF_DIR)/acq_channel/acq_channel_spare_cells.csv
	cp $(REC_TOP_DIR)/spare_cells.csv $(HANDOFF_DIR)/wareham_acq/wareham_acq_spare_cells.csv
	$(call hand_off,acq_channel,$(REC_CHANNEL_DIR),build/signoff/wareham_acq_recovery/report.json,acq_channel_recovery)
	$(call hand_off,wareham_acq,$(REC_TOP_DIR),,wareham_acq_recovery)

handoff-1.2: HANDOFF_DIR := build/handoff-1.2
handoff-1.2: layout-low-power
	rm -rf $(HANDOFF_DIR)
	$(call hand_off,acq_channel,$(LP_CHANNEL_DIR),build/signoff/wareham_acq_low_power/report.json,acq_channel_low_power)
	$(call hand_off,wareham_acq,$(LP_TOP_DIR),,wareham_acq_low_power)

handoff-1.1: HANDOFF_DIR := build/handoff-1.1
handoff-1.1: $(ECO_DIR)/final.gds views-eco views-channel
	rm -rf $(HANDOFF_DIR)
	$(call hand_off,acq_channel,$(CHANNEL_DIR),build/signoff/wareham_acq_profile_span/report.json)
	$(call hand_off,wareham_acq,$(ECO_DIR),,wareham_acq_profile_span)

handoff-1.0: HANDOFF_DIR := build/handoff-1.0
handoff-1.0: $(TOP_DIR)/final.gds views-top views-channel
	rm -rf $(HANDOFF_DIR)
	$(call hand_off,acq_channel,$(CHANNEL_DIR),build/signoff/wareham_acq/report.json)
	$(call hand_off,wareham_acq,$(TOP_DIR))

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-channel: $(CHANNEL_DIR)/final.gds
	signoff run signoff/acq_channel.toml $(SIGNOFF_FLAGS)

signoff-top: $(TOP_DIR)/final.gds $(CHANNEL_DIR)/acq_channel.lef $(foreach corner,slow typ fast,$(CHANNEL_DIR)/acq_channel_$(corner).lib)
	signoff run signoff/wareham_acq.toml $(SIGNOFF_FLAGS)
