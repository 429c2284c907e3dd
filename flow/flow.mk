# Layout stages of the partition and the top

PNR_RUN = $(PNR) -threads 4 -no_init -exit
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -exit

CHANNEL_DIR := build/acq_channel
TOP_DIR := build/wareham_acq
CHANNEL_SDC := constraints/acq_channel_func_hi.sdc
TOP_SDC := constraints/wareham_acq_func_hi.sdc
CHANNEL_DEPS := flow/common.tcl flow/acq_channel.tcl $(wildcard constraints/acq_channel_*.sdc)
TOP_DEPS := flow/common.tcl flow/wareham_acq.tcl $(wildcard constraints/wareham_acq_*.sdc)

CHANNEL_ENV = LEVEL=acq_channel BUILD_DIR=$(CHANNEL_DIR) NETLIST=$(CHANNEL_DIR)/synth.v SDC_FILE=$(CHANNEL_SDC)
TOP_ENV = LEVEL=wareham_acq BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_DIR)/synth.v SDC_FILE=$(TOP_SDC)

# Run one stage script, keeping its log beside its database
# $(call run_stage,ENV,SCRIPT)
run_stage = @echo "$(2) -> $@"; $(1) $(PNR_RUN) $(2) > $(basename $@).log 2>&1 || { tail -30 $(basename $@).log; exit 1; }

MODES := func_hi func_lo scan_shift

.PHONY: floorplan-channel global-place-channel place-channel floorplan-top global-place-top place-top layout \
	timing-channel timing-top

floorplan-channel: $(CHANNEL_DIR)/floorplan.odb
global-place-channel: $(CHANNEL_DIR)/scan_stitch.odb
place-channel: $(CHANNEL_DIR)/placed.odb $(CHANNEL_DIR)/placed.png $(CHANNEL_DIR)/acq_channel_slow.lib
floorplan-top: $(TOP_DIR)/floorplan.odb
global-place-top: $(TOP_DIR)/scan_stitch.odb
place-top: $(TOP_DIR)/placed.odb $(TOP_DIR)/placed.png
layout: place-channel place-top
timing-channel: $(foreach mode,$(MODES),$(CHANNEL_DIR)/reports/placed_timing_$(mode).rpt)
timing-top: $(foreach mode,$(MODES),$(TOP_DIR)/reports/placed_timing_$(mode).rpt)

# Partition
$(CHANNEL_DIR)/floorplan.odb: $(CHANNEL_DIR)/synth.v flow/floorplan_channel.tcl $(CHANNEL_DEPS)
	$(call run_stage,$(CHANNEL_ENV),flow/floorplan_channel.tcl)

$(CHANNEL_DIR)/scan_replace.odb: $(CHANNEL_DIR)/floorplan.odb flow/scan_replace.tcl $(CHANNEL_DEPS)
	$(call run_stage,$(CHANNEL_ENV),flow/scan_replace.tcl)

$(CHANNEL_DIR)/pdn.odb: $(CHANNEL_DIR)/scan_replace.odb flow/pdn_channel.tcl $(CHANNEL_DEPS)
	$(call run_stage,$(CHANNEL_ENV),flow/pdn_channel.tcl)

$(CHANNEL_DIR)/acq_channel.lef: $(CHANNEL_DIR)/pdn.odb ;

$(CHANNEL_DIR)/global_place.odb: $(CHANNEL_DIR)/pdn.odb flow/global_place.tcl $(CHANNEL_DEPS)
	$(call run_stage,$(CHANNEL_ENV),flow/global_place.tcl)

$(CHANNEL_DIR)/scan_stitch.odb: $(CHANNEL_DIR)/global_place.odb flow/scan_stitch.tcl $(CHANNEL_DEPS)
	$(call run_stage,$(CHANNEL_ENV),flow/scan_stitch.tcl)

$(CHANNEL_DIR)/placed.odb: $(CHANNEL_DIR)/scan_stitch.odb flow/place.tcl $(CHANNEL_DEPS)
	$(call run_stage,$(CHANNEL_ENV),flow/place.tcl)

$(CHANNEL_DIR)/acq_channel_slow.lib: $(CHANNEL_DIR)/placed.odb flow/abstract_channel.tcl $(CHANNEL_DEPS)
	$(call run_stage,$(CHANNEL_ENV),flow/abstract_channel.tcl)

$(CHANNEL_DIR)/placed.png: $(CHANNEL_DIR)/placed.odb flow/image.tcl
	@echo "flow/image.tcl -> $@"
	@BLOCK_LEFS= IMAGE_DEF=$(CHANNEL_DIR)/placed.def IMAGE_FILE=$@ IMAGE_RESOLUTION=1.2 \
	  $(IMAGE_RUN) flow/image.tcl > $(CHANNEL_DIR)/image.log 2>&1

$(CHANNEL_DIR)/reports/placed_timing_%.rpt: $(CHANNEL_DIR)/placed.odb flow/report_timing.tcl
	$(call run_stage,$(CHANNEL_ENV) MODE=$* SDC_FILE=constraints/acq_channel_$*.sdc,flow/report_timing.tcl)

# Top
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(CHANNEL_DIR)/acq_channel.lef flow/floorplan_top.tcl $(TOP_DEPS)
	$(call run_stage,$(TOP_ENV),flow/floorplan_top.tcl)

$(TOP_DIR)/scan_replace.odb: $(TOP_DIR)/floorplan.odb flow/scan_replace.tcl $(TOP_DEPS)
	$(call run_stage,$(TOP_ENV),flow/scan_replace.tcl)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/scan_replace.odb flow/pdn_top.tcl $(TOP_DEPS)
	$(call run_stage,$(TOP_ENV),flow/pdn_top.tcl)

$(TOP_DIR)/global_place.odb: $(TOP_DIR)/pdn.odb $(CHANNEL_DIR)/acq_channel_slow.lib flow/global_place.tcl $(TOP_DEPS)
	$(call run_stage,$(TOP_ENV),flow/global_place.tcl)

$(TOP_DIR)/scan_stitch.odb: $(TOP_DIR)/global_place.odb flow/scan_stitch.tcl $(TOP_DEPS)
	$(call run_stage,$(TOP_ENV),flow/scan_stitch.tcl)

$(TOP_DIR)/placed.odb: $(TOP_DIR)/scan_stitch.odb flow/place.tcl $(TOP_DEPS)
	$(call run_stage,$(TOP_ENV),flow/place.tcl)

$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.odb flow/image.tcl
	@echo "flow/image.tcl -> $@"
	@BLOCK_LEFS=$(CHANNEL_DIR)/acq_channel.lef IMAGE_DEF=$(TOP_DIR)/placed.def IMAGE_FILE=$@ IMAGE_RESOLUTION=2.5 \
	  $(IMAGE_RUN) flow/image.tcl > $(TOP_DIR)/image.log 2>&1

$(TOP_DIR)/reports/placed_timing_%.rpt: $(TOP_DIR)/placed.odb flow/report_timing.tcl
	$(call run_stage,$(TOP_ENV) MODE=$* SDC_FILE=constraints/wareham_acq_$*.sdc,flow/report_timing.tcl)
