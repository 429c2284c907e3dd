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
