# Profile span ECO on the release 1.0 top

ECO_DIR := build/eco/profile_span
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
	@rm -rf build/eco/check && mkdir -p build/eco/check
	@cp -r $(ECO_COPIED) build/eco/check/
	@for patch in $(ECO_PATCHES); do \
	  out=$$(patch -p1 -F0 --no-backup-if-mismatch -d build/eco/check < $$patch) || { echo "$$out"; echo "FAIL: $$patch does not apply"; exit 1; }; \
	  if grep -q -e offset -e fuzz <<< "$$out"; then echo "$$out"; echo "FAIL: $$patch applies only with offset or fuzz"; exit 1; fi; \
	  echo "PASS: $$patch applies cleanly"; \
	done

# Synthesis of the patched copy with the release's script and constraints
ECO_RTL = $(call json_list,$(ECO_DIR)/design.json)

$(ECO_DIR)/synth.v: $(ECO_DIR)/design.json $(wildcard constraints/wareham_acq_*.sdc) tools/synth.tcl
	$(call synthesize,wareham_acq,$(ECO_DIR),constraints/wareham_acq_func_hi.sdc,acq_channel,rst_n hresetn trk_rst_n,$(ECO_RTL))

eco-synth: $(ECO_DIR)/synth.v
	@cat $(ECO_DIR)/synth_count.txt
