BLOCK        ?= head_channel
FLOW_VARIANT ?= base
NUM_CORES    := 4

FLOW_HOME ?= /opt/orfs/flow
PLATFORM   = ihp-sg13g2
BLOCKS     = $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))

WORK    = build/$(BLOCK)
RESULTS = $(WORK)/results/$(PLATFORM)/$(BLOCK)/$(FLOW_VARIANT)

# Every flow run uses the same thread count, so a rerun repeats its results exactly.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(BLOCK)/config.mk \
	WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

STAGES = synth floorplan place cts route finish

.PHONY: help
help:
	@echo "make STAGE [BLOCK=name]   STAGE is one of: $(STAGES)"
	@echo "make STAGE-name           the same for one block ($(BLOCKS))"
	@echo "make clean-STAGE          remove a stage's results, so that it and later stages run again"
	@echo "make place-report         slack, logic depth and congestion of the placed block"
	@echo "make place-picture        layout picture of the placed block"
	@echo "make early                signoff --early on the placed block"

# FLOW STAGES
.PHONY: $(STAGES)
$(STAGES):
	$(ORFS) $@

define block_alias
.PHONY: $(1)-$(2)
$(1)-$(2):
	$$(MAKE) $(1) BLOCK=$(2)
endef
$(foreach block,$(BLOCKS),$(foreach stage,$(STAGES) place-report place-picture early,$(eval $(call block_alias,$(stage),$(block)))))

.PHONY: $(addprefix clean-,$(STAGES))
$(addprefix clean-,$(STAGES)):
	$(ORFS) clean_$(subst clean-,,$@)

# PLACEMENT REVIEW
.PHONY: place-report place-picture early
place-report: place
	$(ORFS) run RUN_SCRIPT=flow/common/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

place-picture: place
	mkdir -p doc/images
	$(ORFS) run RUN_SCRIPT=flow/common/picture.tcl RUN_LOG_NAME_STEM=3_place_picture \
		PICTURE_STAGE=3_place PICTURE_FILE=doc/images/$(BLOCK)_placed.png PICTURE_WIDTH=500 \
		OR_ARGS=-gui QT_QPA_PLATFORM=offscreen

early: place
	signoff run signoff/$(BLOCK).toml --early $(RESULTS)/3_place.odb

# Layout picture of any stage, e.g. make picture BLOCK=head_channel FLOW_VARIANT=eco2 PICTURE_STAGE=6_final
PICTURE_STAGE ?= 6_final
PICTURE_WIDTH ?= 1600
.PHONY: picture
picture:
	mkdir -p doc/images
	$(ORFS) run RUN_SCRIPT=flow/common/picture.tcl RUN_LOG_NAME_STEM=$(PICTURE_STAGE)_picture \
		PICTURE_STAGE=$(PICTURE_STAGE) PICTURE_FILE=doc/images/$(BLOCK)_$(PICTURE_STAGE).png PICTURE_WIDTH=$(PICTURE_WIDTH) \
		OR_ARGS=-gui QT_QPA_PLATFORM=offscreen

-include flow/*/rules.mk
-include scripts/checks.mk

# PROJECT CHECKS
.PHONY: ci model check-floorplan four-state
ci:
	scripts/ci.sh

check-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py $(BLOCK)

$(foreach block,$(BLOCKS),$(eval $(call block_alias,check-floorplan,$(block))))

four-state:
	scripts/four_state_sim.sh

# Every chain of the die, through the routed netlists of both levels.
.PHONY: scan-shift
SCAN_TOP_V       ?= build/warbler_rru/results/$(PLATFORM)/warbler_rru/ceco/6_final.v
SCAN_PARTITION_V ?= build/head_channel/results/$(PLATFORM)/head_channel/eco2/6_final.v
scan-shift:
	scripts/scan_shift_sim.sh -o build/scan_shift 20 $(SCAN_TOP_V) $(SCAN_PARTITION_V)

# The protocol model runs outside CI; it takes a few seconds on four threads.
model:
	mkdir -p build/model
	rumur --threads 4 --output build/model/slice_handoff.c model/slice_handoff.m
	cc -O2 -mcx16 -o build/model/slice_handoff build/model/slice_handoff.c -lpthread
	build/model/slice_handoff

# FULL SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, and the project's own checks across the
# hierarchy. It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	scripts/signoff.sh

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each level, gathered from the routed results.
HANDOFF   = build/handoff
PART_DONE = build/head_channel/results/$(PLATFORM)/head_channel/eco2
TOP_DONE  = build/warbler_rru/results/$(PLATFORM)/warbler_rru/ceco

.PHONY: handoff
handoff:
	$(MAKE) partition-views
	mkdir -p $(HANDOFF)/head_channel $(HANDOFF)/warbler_rru
	cp $(PART_DONE)/6_final.gds $(PART_DONE)/6_final.v $(PART_DONE)/6_final.spef $(HANDOFF)/head_channel/
	cp $(PARTITION_VIEWS)/head_channel.lef $(PARTITION_VIEWS)/head_channel_*.lib $(HANDOFF)/head_channel/
	cp constraints/head_channel.sdc $(HANDOFF)/head_channel/
	cp $(TOP_DONE)/6_final.gds $(TOP_DONE)/6_final.v $(TOP_DONE)/6_final.spef $(HANDOFF)/warbler_rru/
	cp constraints/warbler_rru.sdc $(HANDOFF)/warbler_rru/
