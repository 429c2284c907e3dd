# Release 1.4: replaced-detection flags, a metal-only ECO on the release 1.3 top built from its spare cells

RF_DIR := build/replaced_flags
RF_SRC := $(RF_DIR)/src
RF_TOP_DIR := $(RF_DIR)/wareham_acq
RF_PATCHES := $(LP_PATCHES) eco/replaced_flags/rtl.patch $(wildcard eco/replaced_flags/bench.patch)
RF_COPIED := $(LP_COPIED)
RF_COPIED_FILES := $(LP_COPIED_FILES)

.PHONY: rf-patches rf-check-patches rf-synth

# Patched copy: the release 1.3 sources (release 1.2's), then this change
$(RF_SRC)/applied: $(RF_PATCHES) $(RF_COPIED_FILES) | build
	@echo "applying $(RF_PATCHES) to $(RF_SRC)"
	@rm -rf $(RF_SRC) && mkdir -p $(RF_SRC)
	@cp -r $(RF_COPIED) $(RF_SRC)/
	@for patch in $(RF_PATCHES); do \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(RF_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(RF_DIR)/design.json: $(RF_SRC)/applied eco/low_power/design_json.py
	python3 eco/low_power/design_json.py $(RF_SRC)/design.json --prefix $(RF_SRC) --out $@

rf-patches: $(RF_DIR)/design.json

# The patches must apply in turn to a clean checkout without offset or fuzz
rf-check-patches:
	@rm -rf $(RF_DIR)/patch_check && mkdir -p $(RF_DIR)/patch_check
	@cp -r $(RF_COPIED) $(RF_DIR)/patch_check/
	@for patch in $(RF_PATCHES); do \
	  out=$$(patch -p1 -F0 --no-backup-if-mismatch -d $(RF_DIR)/patch_check < $$patch) || { echo "$$out"; echo "FAIL: $$patch does not apply"; exit 1; }; \
	  if grep -q -e offset -e fuzz <<< "$$out"; then echo "$$out"; echo "FAIL: $$patch applies only with offset or fuzz"; exit 1; fi; \
	  echo "PASS: $$patch applies cleanly"; \
	done

# Synthesis of the patched copy, only as the reference for equivalence
RF_RTL = $(call json_list,$(RF_DIR)/design.json)

$(RF_TOP_DIR)/synth.v: $(RF_DIR)/design.json $(wildcard constraints/wareham_acq_*.sdc) tools/synth.tcl
	@mkdir -p $(RF_TOP_DIR)
	$(call synthesize,wareham_acq,$(RF_TOP_DIR),constraints/wareham_acq_func_hi.sdc,acq_channel,rst_n hresetn trk_rst_n,$(RF_RTL))

rf-synth: $(RF_TOP_DIR)/synth.v
	@cat $(RF_TOP_DIR)/synth_count.txt

# Nets that the change takes, and the spare cells round them, from the release 1.3 top
RF_KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(RF_TOP_DIR)/nets.tcl: $(REC_TOP_DIR)/final.v $(REC_TOP_DIR)/final.def $(REC_TOP_DIR)/spare_cells.csv eco/replaced_flags/find_nets.py
	@mkdir -p $(RF_TOP_DIR)/reports
	@ln -sfn ../recovery/acq_channel $(RF_DIR)/acq_channel
	python3 eco/replaced_flags/find_nets.py --netlist $(REC_TOP_DIR)/final.v --def $(REC_TOP_DIR)/final.def \
	  --spares $(REC_TOP_DIR)/spare_cells.csv --liberty $(RF_KIT_LIB) --out $@ --report $(RF_TOP_DIR)/reports/nets.rpt

# The metal-only change on a copy of the routed release 1.3 database
RF_ENV = HOOK_DIR=$(HOOK_DIR) LEVEL=wareham_acq BUILD_DIR=$(RF_TOP_DIR) CHANNEL_DIR=$(REC_CHANNEL_DIR) RELEASE_FLOW=eco/recovery \
	RELEASE_DB=$(REC_TOP_DIR)/final.odb ECO_NETS=$(RF_TOP_DIR)/nets.tcl ECO_PLAN=eco/replaced_flags/plan.tcl SDC_FILE=constraints/wareham_acq_func_hi.sdc
RF_DEPS := eco/replaced_flags/eco_layout.tcl eco/replaced_flags/plan.tcl eco/profile_span/eco_procs.tcl flow/common.tcl flow/wareham_acq.tcl \
	eco/recovery/wareham_acq.tcl flow/extract.tcl $(wildcard constraints/wareham_acq_*.sdc)

$(RF_TOP_DIR)/final.odb: $(REC_TOP_DIR)/final.odb $(RF_TOP_DIR)/nets.tcl $(RF_DEPS)
	$(call run_stage,$(RF_ENV),eco/replaced_flags/eco_layout.tcl)

$(RF_TOP_DIR)/final.def $(RF_TOP_DIR)/used_spare_cells.csv: $(RF_TOP_DIR)/final.odb ;

$(RF_TOP_DIR)/final.gds: $(RF_TOP_DIR)/final.def $(REC_CHANNEL_DIR)/final.gds flow/gds.py
	$(call merge_gds,$(RF_TOP_DIR),$(REC_CHANNEL_DIR)/acq_channel.lef $(REC_CHANNEL_DIR)/final.gds,$(TOP_SRAMS))

$(RF_TOP_DIR)/routed.png: $(RF_TOP_DIR)/final.def flow/image.tcl
	$(call draw,$(RF_TOP_DIR)/final.def,$(REC_CHANNEL_DIR)/acq_channel.lef,2.5)

.PHONY: rf-layout rf-layout-files
rf-layout: layout-top-recovery rf-synth
	$(MAKE) --no-print-directory rf-layout-files

rf-layout-files: $(RF_TOP_DIR)/final.gds $(RF_TOP_DIR)/routed.png

# Spare-cell table of the ECO layout, with the used cells and the nets that they take
$(RF_TOP_DIR)/spare_cells.csv: $(RF_TOP_DIR)/final.odb $(RF_TOP_DIR)/used_spare_cells.csv flow/spare_table.tcl
	$(call run_stage,$(RF_ENV) USED_SPARES=$(RF_TOP_DIR)/used_spare_cells.csv,flow/spare_table.tcl)

rf-layout-files: $(RF_TOP_DIR)/spare_cells.csv

# Hand-off views of the ECO layout, each corner's timing view in a session of its own
$(RF_TOP_DIR)/wareham_acq.lef: $(RF_TOP_DIR)/final.odb flow/views.tcl
	$(call run_stage,$(RF_ENV) SDC_FILE=$(TOP_SDC),flow/views.tcl)

$(RF_TOP_DIR)/final.v $(RF_TOP_DIR)/final.spef: $(RF_TOP_DIR)/wareham_acq.lef ;

$(RF_TOP_DIR)/wareham_acq_%.lib: $(RF_TOP_DIR)/final.odb flow/timing_view.tcl $(RF_DEPS)
	$(call run_stage,$(RF_ENV) SDC_FILE=$(TOP_SDC) CORNER=$*,flow/timing_view.tcl)

.PHONY: rf-views
rf-views: rf-layout
	$(MAKE) --no-print-directory $(RF_TOP_DIR)/wareham_acq.lef $(foreach corner,slow typ fast,$(RF_TOP_DIR)/wareham_acq_$(corner).lib)

# Sign-off of the release 1.4 top, after the release 1.3 partition's, whose report the top's power reads
RF_SIGNOFF := build/signoff/wareham_acq_replaced_flags

.PHONY: signoff-replaced-flags own-checks-replaced-flags unit-tests-replaced-flags reset-xcheck-replaced-flags \
	scan-shift-replaced-flags flat-timing-replaced-flags tm2-spacing-replaced-flags floorplan-replaced-flags \
	clock-switch-routed-replaced-flags reset-hold-replaced-flags power-func-lo-replaced-flags

signoff-replaced-flags: rf-layout rf-patches
	signoff run signoff/wareham_acq_replaced_flags.toml $(SIGNOFF_FLAGS)

# Own checks on the release 1.4 top and its sources, from the netlist and parasitics that sign-off exported
# and the bad inputs on which the checks that read the used-spare list and the reset check must fail
own-checks-replaced-flags: unit-tests-replaced-flags reset-xcheck-replaced-flags scan-shift-replaced-flags \
	flat-timing-replaced-flags tm2-spacing-replaced-flags floorplan-replaced-flags clock-switch-routed-replaced-flags \
	reset-hold-replaced-flags rf-checks-bad-chain reset-xcheck-replaced-flags-bad

unit-tests-replaced-flags: $(RF_SRC)/applied
	BUILD_DIR=$(RF_DIR)/flag_unit tests/replaced_flags/run.sh $(RF_SRC)

reset-xcheck-replaced-flags: $(RF_SRC)/applied
	BUILD_DIR=$(RF_DIR) $(reset_xcheck) $$(find $(RF_SRC)/rtl -name '*.sv' | sort)

scan-shift-replaced-flags:
	BUILD_DIR=$(RF_DIR) SCAN_USED_SPARES=$(RF_TOP_DIR)/used_spare_cells.csv \
	  $(scan_shift) wareham_acq $(RF_SIGNOFF)/layout/final.v $(REC_CHANNEL_SIGNOFF)/layout/final.v

flat-timing-replaced-flags:
	$(flat_timing) -top wareham_acq \
	  -top_netlist $(RF_SIGNOFF)/layout/final.v -block_netlist $(REC_CHANNEL_SIGNOFF)/layout/final.v \
	  -top_spef slow=$(RF_SIGNOFF)/parasitics/slow_1p08V_125C.spef -top_spef fast=$(RF_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  -block_spef slow=$(REC_CHANNEL_SIGNOFF)/parasitics/slow_1p08V_125C.spef -block_spef fast=$(REC_CHANNEL_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  $(foreach mode,$(MODES),-sdc $(mode)=constraints/wareham_acq_$(mode).sdc) -work $(RF_DIR)/flat_timing

tm2-spacing-replaced-flags: $(RF_TOP_DIR)/final.def
	python3 tests/check_tm2_spacing.py $(RF_TOP_DIR)/final.def

floorplan-replaced-flags:
	python3 tests/check_floorplan.py wareham_acq --build $(RF_DIR) --used-spares $(RF_TOP_DIR)/used_spare_cells.csv

clock-switch-routed-replaced-flags:
	SWITCH_EXPECTED_ID=5741_0101 $(clock_switch_routed) $(RF_SIGNOFF)/layout/final.v $(REC_CHANNEL_SIGNOFF)/layout/final.v \
	  $(RF_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(REC_CHANNEL_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(RF_DIR)/clock_switch_routed

reset-hold-replaced-flags: $(RF_SRC)/applied
	BUILD_DIR=$(RF_DIR)/reset_hold tests/reset_hold/run.sh --mutants $(RF_SRC)

# Workload power in func_lo of the release 1.4 netlists
power-func-lo-replaced-flags:
	$(MAKE) --no-print-directory power-func-lo POWER_SOURCE=$(RF_SRC) POWER_TOP_SIGNOFF=$(RF_SIGNOFF) \
	  POWER_CHANNEL_SIGNOFF=$(REC_CHANNEL_SIGNOFF) POWER_CHANNEL_VIEWS=$(REC_CHANNEL_DIR) POWER_WORK=$(RF_DIR)/power_func_lo

# Close-up of the changed region, with the used spare cells and the new nets marked
$(RF_TOP_DIR)/closeup.png: $(RF_TOP_DIR)/final.def $(RF_TOP_DIR)/used_spare_cells.csv eco/replaced_flags/closeup.tcl
	@echo "eco/replaced_flags/closeup.tcl -> $@"; BLOCK_LEFS=$(REC_CHANNEL_DIR)/acq_channel.lef IMAGE_DEF=$(RF_TOP_DIR)/final.def \
	  USED_SPARES=$(RF_TOP_DIR)/used_spare_cells.csv CHANGED_NETS=$(RF_TOP_DIR)/eco_changed_nets.txt \
	  IMAGE_AREA="880 680 1900 1680" IMAGE_RESOLUTION=1.0 IMAGE_FILE=$@ \
	  $(subst openroad,openroad -gui,$(IMAGE_RUN)) eco/replaced_flags/closeup.tcl < /dev/null > $(RF_TOP_DIR)/closeup.log 2>&1

rf-layout-files: $(RF_TOP_DIR)/closeup.png

# Bad input for the scan shift check, the floorplan check and the spare table: the same ECO with one
# flag flop left off its chain. Each check must fail on it.
RF_BAD_DIR := $(RF_DIR)/bad_chain
RF_BAD_TOP_DIR := $(RF_BAD_DIR)/wareham_acq
RF_BAD_FLOP := spare_08_flop_1

$(RF_BAD_TOP_DIR)/final.odb: $(REC_TOP_DIR)/final.odb $(RF_TOP_DIR)/nets.tcl $(RF_DEPS)
	@mkdir -p $(RF_BAD_TOP_DIR) && ln -sfn ../../recovery/acq_channel $(RF_BAD_DIR)/acq_channel
	$(call run_stage,$(subst BUILD_DIR=$(RF_TOP_DIR),BUILD_DIR=$(RF_BAD_TOP_DIR),$(RF_ENV)) ECO_LEAVE_OFF_CHAIN=$(RF_BAD_FLOP),eco/replaced_flags/eco_layout.tcl)

.PHONY: rf-checks-bad-chain
rf-checks-bad-chain: $(RF_BAD_TOP_DIR)/final.odb
	@if BUILD_DIR=$(RF_BAD_DIR) SCAN_USED_SPARES=$(RF_BAD_TOP_DIR)/used_spare_cells.csv \
	  $(scan_shift) wareham_acq $(RF_BAD_TOP_DIR)/eco_netlist.v $(REC_CHANNEL_SIGNOFF)/layout/final.v > $(RF_BAD_DIR)/scan_shift.log 2>&1; \
	  then echo "FAIL: the scan shift check passed with $(RF_BAD_FLOP) off its chain"; exit 1; \
	  else grep -m3 -e 'not on a chain' -e FAIL $(RF_BAD_DIR)/scan_shift.log; echo "PASS: the scan shift check failed with $(RF_BAD_FLOP) off its chain"; fi
	@if python3 tests/check_floorplan.py wareham_acq --build $(RF_BAD_DIR) --used-spares $(RF_BAD_TOP_DIR)/used_spare_cells.csv \
	  > $(RF_BAD_DIR)/floorplan.log 2>&1; \
	  then echo "FAIL: the floorplan check passed with $(RF_BAD_FLOP) off its chain"; exit 1; \
	  else grep -m3 FAIL $(RF_BAD_DIR)/floorplan.log; echo "PASS: the floorplan check failed with $(RF_BAD_FLOP) off its chain"; fi
	@if $(subst BUILD_DIR=$(RF_TOP_DIR),BUILD_DIR=$(RF_BAD_TOP_DIR),$(RF_ENV)) USED_SPARES=$(RF_BAD_TOP_DIR)/used_spare_cells.csv \
	  $(PNR_RUN) flow/spare_table.tcl > $(RF_BAD_DIR)/spare_table.log 2>&1; \
	  then echo "FAIL: the spare table passed with $(RF_BAD_FLOP) off its chain"; exit 1; \
	  else grep -m3 'SPARE FAIL' $(RF_BAD_DIR)/spare_table.log; echo "PASS: the spare table failed with $(RF_BAD_FLOP) off its chain"; fi

# Bad input for the four-state reset check: the flags without their reset must show as unknown
.PHONY: reset-xcheck-replaced-flags-bad
reset-xcheck-replaced-flags-bad: $(RF_SRC)/applied
	@mkdir -p $(RF_DIR)/reset_xcheck_bad
	sed -e 's/      replaced <= 4.d0;/      replaced <= replaced;/' $(RF_SRC)/rtl/top/handoff_if.sv > $(RF_DIR)/reset_xcheck_bad/handoff_if.sv
	@if cmp -s $(RF_SRC)/rtl/top/handoff_if.sv $(RF_DIR)/reset_xcheck_bad/handoff_if.sv; then echo "FAIL: the flags' reset was not taken out"; exit 1; fi
	@if BUILD_DIR=$(RF_DIR)/reset_xcheck_bad $(reset_xcheck) $$(find $(RF_SRC)/rtl -name '*.sv' ! -name handoff_if.sv | sort) \
	  $(RF_DIR)/reset_xcheck_bad/handoff_if.sv > $(RF_DIR)/reset_xcheck_bad/run.log 2>&1; \
	  then echo "FAIL: the reset check passed with the flags left without reset"; exit 1; \
	  else grep -m2 'HANDOFF_STATUS' $(RF_DIR)/reset_xcheck_bad/run.log; echo "PASS: the reset check failed with the flags left without reset"; fi

# The flag logic's own mutants, each on a copy of the patched sources, which the bench must catch;
# the control run adds an equivalent rewrite and must fail
.PHONY: mutants-replaced-flags mutants-replaced-flags-control
mutants-replaced-flags: $(RF_SRC)/applied
	python3 tests/replaced_flags/bench_mutants.py $(RF_SRC) --work $(RF_DIR)/bench_mutants

mutants-replaced-flags-control: $(RF_SRC)/applied
	@if python3 tests/replaced_flags/bench_mutants.py $(RF_SRC) --work $(RF_DIR)/bench_mutants_control --control \
	  > $(RF_DIR)/bench_mutants_control.log 2>&1; then echo "FAIL: the equivalent rewrite was caught"; exit 1; \
	  else grep operands_swapped $(RF_DIR)/bench_mutants_control.log; echo "PASS: the check failed on the equivalent rewrite"; fi
