# Profile span ECO on the release 1.0 top

ECO_DIR := build/wareham_acq_profile_span
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/profile_span/rtl.patch $(wildcard eco/profile_span/bench.patch)
ECO_COPIED := rtl tb tests model design.json
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f 2>/dev/null)

.PHONY: eco-patches eco-check-patches eco-synth eco-bench

# Patched copy of the release sources
$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_COPIED_FILES) | build
	@echo "applying $(ECO_PATCHES) to $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(ECO_DIR)/design.json: $(ECO_SRC)/applied eco/profile_span/design_json.py
	python3 eco/profile_span/design_json.py $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $@

eco-patches: $(ECO_DIR)/design.json

# Each patch must apply to a clean checkout without offset or fuzz
eco-check-patches:
	@rm -rf $(ECO_DIR)/patch_check && mkdir -p $(ECO_DIR)/patch_check
	@cp -r $(ECO_COPIED) $(ECO_DIR)/patch_check/
	@for patch in $(ECO_PATCHES); do \
	  out=$$(patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_DIR)/patch_check < $$patch) || { echo "$$out"; echo "FAIL: $$patch does not apply"; exit 1; }; \
	  if grep -q -e offset -e fuzz <<< "$$out"; then echo "$$out"; echo "FAIL: $$patch applies only with offset or fuzz"; exit 1; fi; \
	  echo "PASS: $$patch applies cleanly"; \
	done

# Synthesis of the patched copy with the release's script and constraints
ECO_RTL = $(call json_list,$(ECO_DIR)/design.json)

$(ECO_DIR)/synth.v: $(ECO_DIR)/design.json $(wildcard constraints/wareham_acq_*.sdc) tools/synth.tcl
	$(call synthesize,wareham_acq,$(ECO_DIR),constraints/wareham_acq_func_hi.sdc,acq_channel,rst_n hresetn trk_rst_n,$(ECO_RTL))

eco-synth: $(ECO_DIR)/synth.v
	@cat $(ECO_DIR)/synth_count.txt

# Registers whose next state the patch changes, proved against the release netlist
ECO_KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_CLOCKS := clk_sys clk_uso clk_fe clk_trk hclk scan_clk
$(ECO_DIR)/changed_registers.txt: $(ECO_DIR)/synth.v $(TOP_DIR)/synth.v $(CHANNEL_DIR)/acq_channel_slow.lib $(CHANGED_REGISTERS_SCRIPT)
	@echo "changed registers -> $@"
	@$(call changed_registers,wareham_acq,$(TOP_DIR)/synth.v,$(ECO_DIR)/synth.v,$(ECO_DIR)/changed_registers,$@,$(ECO_CLOCKS),\
	  $(ECO_KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach sram,$(TOP_SRAMS),$(ECO_KIT_LIB)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) \
	  $(CHANNEL_DIR)/acq_channel_slow.lib) > $(ECO_DIR)/changed_registers.log 2>&1 || { tail -20 $(ECO_DIR)/changed_registers.log; exit 1; }
	@grep '^changed_registers:' $(ECO_DIR)/changed_registers.log

# Cones of those registers from the patched netlist
$(ECO_DIR)/patch.tcl: $(ECO_DIR)/changed_registers.txt eco/profile_span/cone_patch.py
	python3 eco/profile_span/cone_patch.py --netlist $(ECO_DIR)/synth.v --release-netlist $(TOP_DIR)/synth.v \
	  --liberty $(ECO_KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --changed $< --out $@

# Routed wire use round the cones, from the release layout
$(ECO_DIR)/routing_usage.tcl: $(TOP_DIR)/final.def eco/profile_span/routing_usage.py
	python3 eco/profile_span/routing_usage.py $(TOP_DIR)/final.def --out $@

# ECO stages on a copy of the routed release database
ECO_ENV = HOOK_DIR=$(HOOK_DIR) LEVEL=wareham_acq BUILD_DIR=$(ECO_DIR) CHANNEL_DIR=$(CHANNEL_DIR) RELEASE_DB=$(TOP_DIR)/final.odb
ECO_DEPS := eco/profile_span/eco_procs.tcl flow/common.tcl flow/wareham_acq.tcl flow/extract.tcl $(wildcard constraints/wareham_acq_*.sdc)

$(ECO_DIR)/eco_edit.odb: $(TOP_DIR)/final.odb $(ECO_DIR)/patch.tcl $(ECO_DIR)/routing_usage.tcl eco/profile_span/eco_layout.tcl $(ECO_DEPS)
	$(call run_stage,$(ECO_ENV) SDC_FILE=constraints/wareham_acq_func_hi.sdc,eco/profile_span/eco_layout.tcl)

$(ECO_DIR)/eco_scan_shift.odb: $(ECO_DIR)/eco_edit.odb eco/profile_span/eco_mode.tcl $(ECO_DEPS)
	$(call run_stage,$(ECO_ENV) MODE=scan_shift ECO_INPUT=eco_edit SDC_FILE=constraints/wareham_acq_scan_shift.sdc,eco/profile_span/eco_mode.tcl)

$(ECO_DIR)/eco_func_lo.odb: $(ECO_DIR)/eco_scan_shift.odb eco/profile_span/eco_mode.tcl $(ECO_DEPS)
	$(call run_stage,$(ECO_ENV) MODE=func_lo ECO_INPUT=eco_scan_shift SDC_FILE=constraints/wareham_acq_func_lo.sdc,eco/profile_span/eco_mode.tcl)

$(ECO_DIR)/eco_scan_capture.odb: $(ECO_DIR)/eco_func_lo.odb eco/profile_span/eco_mode.tcl $(ECO_DEPS)
	$(call run_stage,$(ECO_ENV) MODE=scan_capture ECO_INPUT=eco_func_lo SDC_FILE=constraints/wareham_acq_scan_capture.sdc,eco/profile_span/eco_mode.tcl)

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco_scan_capture.odb eco/profile_span/eco_finish.tcl $(ECO_DEPS)
	$(call run_stage,$(ECO_ENV) ECO_INPUT=eco_scan_capture,eco/profile_span/eco_finish.tcl)

$(ECO_DIR)/final.def: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(CHANNEL_DIR)/final.gds flow/gds.py
	$(call merge_gds,$(ECO_DIR),$(CHANNEL_DIR)/acq_channel.lef $(CHANNEL_DIR)/final.gds,$(TOP_SRAMS))

$(ECO_DIR)/routed.png: $(ECO_DIR)/final.def flow/image.tcl
	$(call draw,$(ECO_DIR)/final.def,$(CHANNEL_DIR)/acq_channel.lef,2.5)

.PHONY: eco-layout
eco-layout: $(ECO_DIR)/final.gds $(ECO_DIR)/routed.png

# Sign-off of the ECO layout, with the release views of the partition
ECO_SIGNOFF := build/signoff/wareham_acq_profile_span
CHANNEL_SIGNOFF := build/signoff/acq_channel

.PHONY: signoff-eco own-checks-eco unit-tests-eco reset-xcheck-eco scan-shift-eco flat-timing-eco tm2-spacing-eco clock-switch-routed-eco

signoff-eco: eco-except-check $(ECO_DIR)/final.gds $(ECO_DIR)/design.json $(CHANNEL_DIR)/acq_channel.lef $(foreach corner,slow typ fast,$(CHANNEL_DIR)/acq_channel_$(corner).lib)
	signoff run signoff/wareham_acq_profile_span.toml $(SIGNOFF_FLAGS)

# Own checks on the ECO layout and the patched RTL, from the netlist and parasitics that its sign-off exported
own-checks-eco: unit-tests-eco reset-xcheck-eco scan-shift-eco flat-timing-eco tm2-spacing-eco clock-switch-routed-eco

# The model's checks and the top smoke test of the patched copy, run inside it
unit-tests-eco: $(ECO_SRC)/applied
	cd $(ECO_SRC) && python3 model/check_model.py
	cd $(ECO_SRC) && BUILD_DIR=$(CURDIR)/$(ECO_DIR)/top_smoke tests/top/run.sh
	BUILD_DIR=$(ECO_DIR)/reset_hold tests/reset_hold/run.sh --mutants $(ECO_SRC)

reset-xcheck-eco: $(ECO_SRC)/applied
	BUILD_DIR=$(ECO_DIR) $(reset_xcheck) $(ECO_SRC)/rtl/top/bias_model.sv

scan-shift-eco:
	BUILD_DIR=$(ECO_DIR) $(scan_shift) wareham_acq $(ECO_SIGNOFF)/layout/final.v $(CHANNEL_SIGNOFF)/layout/final.v

flat-timing-eco:
	$(flat_timing) -top wareham_acq \
	  -top_netlist $(ECO_SIGNOFF)/layout/final.v -block_netlist $(CHANNEL_SIGNOFF)/layout/final.v \
	  -top_spef slow=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef -top_spef fast=$(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  -block_spef slow=$(CHANNEL_SIGNOFF)/parasitics/slow_1p08V_125C.spef -block_spef fast=$(CHANNEL_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  $(foreach mode,$(MODES),-sdc $(mode)=constraints/wareham_acq_$(mode).sdc) -work $(ECO_DIR)/flat_timing

tm2-spacing-eco: $(ECO_DIR)/final.def
	python3 tests/check_tm2_spacing.py $(ECO_DIR)/final.def

clock-switch-routed-eco:
	$(clock_switch_routed) $(ECO_SIGNOFF)/layout/final.v $(CHANNEL_SIGNOFF)/layout/final.v \
	  $(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(CHANNEL_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(ECO_DIR)/clock_switch_routed

# Hand-off views of the ECO layout
.PHONY: views-eco
$(ECO_DIR)/wareham_acq.lef: $(ECO_DIR)/final.odb flow/views.tcl
	$(call run_stage,$(ECO_ENV) SDC_FILE=$(TOP_SDC),flow/views.tcl)

$(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/wareham_acq.lef ;

$(ECO_DIR)/wareham_acq_%.lib: $(ECO_DIR)/final.odb flow/timing_view.tcl $(ECO_DEPS)
	$(call run_stage,$(ECO_ENV) SDC_FILE=$(TOP_SDC) CORNER=$*,flow/timing_view.tcl)

views-eco: $(ECO_DIR)/wareham_acq.lef $(foreach corner,slow typ fast,$(ECO_DIR)/wareham_acq_$(corner).lib)

# The frozen check's exceptions must be the cells that the ECO layout added and removed
.PHONY: eco-except-check
eco-except-check: $(ECO_DIR)/final.odb
	python3 eco/profile_span/frozen_except.py $(ECO_DIR) --check signoff/wareham_acq_profile_span.toml
