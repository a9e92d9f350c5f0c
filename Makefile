BLOCK        ?= head_channel
FLOW_VARIANT ?= base
NUM_CORES    := 8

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

# Layout picture of any stage, e.g. make picture BLOCK=head_channel FLOW_VARIANT=eco1 PICTURE_STAGE=6_final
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
-include eco/*.mk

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
SCAN_TOP_V       ?= build/warbler_rru/results/$(PLATFORM)/warbler_rru/heco/6_final.v
SCAN_PARTITION_V ?= build/head_channel/results/$(PLATFORM)/head_channel/eco1/6_final.v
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

# The kit's extra DRC rules on the top's GDS, which the top's full run leaves out (signoff/warbler_rru.toml). Near
# three hours on one core (runs t6 and t7), and over four on later tops (records x2, x5).
.PHONY: drc-extra
drc-extra:
	signoff run signoff/warbler_rru_extra_drc.toml --only drc -j 2 --out build/signoff/warbler_rru_extra_drc

# HAND-OFF VIEWS
# GDS, LEF, Liberty at each corner, netlist, SPEF at each corner and SDC of each mode for both levels, from the final
# database of each. The partition's database is PARTITION_DB, and its LEF and Liberty are the views in PARTITION_VIEWS
# that the top was built and signed off with (partition-views), copied as they are. The top's are written here, each
# corner in a session of its own. Every session writes its log under $(HANDOFF)/logs.
HANDOFF               ?= build/handoff
HANDOFF_TOP_ODB       ?= build/warbler_rru/results/$(PLATFORM)/warbler_rru/heco/6_final.odb
HANDOFF_PARTITION_GDS ?= $(PARTITION_DB:.odb=.gds)
HANDOFF_TOP_GDS       ?= $(HANDOFF_TOP_ODB:.odb=.gds)
HANDOFF_RCX_RULES     ?= $(VIEW_PLATFORM)/rcx_patterns.rules
HANDOFF_CORNERS        = slow typ fast
HANDOFF_MODES          = func shift
HANDOFF_LOGS           = $(HANDOFF)/logs

# Liberty of each corner: cells and SRAM in the partition, cells and the partition's views at the top.
handoff_libs_head_channel = $(VIEW_LIBS_$(1))
handoff_libs_warbler_rru  = $(filter-out $(VIEW_SRAM)_%,$(VIEW_LIBS_$(1))) $(HANDOFF)/head_channel/head_channel_$(1).lib

handoff_session = mkdir -p $(HANDOFF_LOGS) $(@D); \
	$(1) openroad -no_init -no_splash -threads 1 -exit $(2) > $(HANDOFF_LOGS)/$(@F).log 2>&1 && test -s $@ \
	  || (rm -f $@; tail -20 $(HANDOFF_LOGS)/$(@F).log; echo "$@ was not written"; exit 1)

# GDS, netlist, SPEF and SDC of one level: $(1) the level, $(2) its database, $(3) its GDS.
define handoff_level
HANDOFF_FILES_$(1) = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

.PHONY: handoff-$(1)
handoff-$(1): $$(HANDOFF_FILES_$(1))
	@for file in $$^; do test -s $$$$file || { echo "$$$$file is missing or empty"; exit 1; }; done
	@echo "$$(words $$^) hand-off files of $(1) in $(HANDOFF)/$(1)"

$(HANDOFF)/$(1)/$(1).gds: $(3)
	mkdir -p $$(@D)
	cp $$< $$@
	test -s $$@

# The flow's own netlist leaves out the antenna diodes that the SPEF names.
$(HANDOFF)/$(1)/$(1).v: $(2) scripts/write_netlist.tcl
	@$$(call handoff_session,CHECK_ODB=$(2) CHECK_NETLIST=$$@,scripts/write_netlist.tcl)

$(HANDOFF)/$(1)/$(1)_%.spef: $(2) scripts/handoff_spef.tcl
	@$$(call handoff_session,HANDOFF_ODB=$(2) HANDOFF_CORNER=$$* HANDOFF_SPEF=$$@ \
	  HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES),scripts/handoff_spef.tcl)

$(HANDOFF)/$(1)/$(1)_%.sdc: $(2) constraints/$(1).sdc scripts/handoff_sdc.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef $(call handoff_libs_$(1),$(corner)))
	@$$(call handoff_session,HANDOFF_ODB=$(2) HANDOFF_MODE=$$* HANDOFF_SDC=$$@ \
	  HANDOFF_SDC_SOURCE=constraints/$(1).sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs_$(1),$(corner))" \
	    HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).spef),scripts/handoff_sdc.tcl)
endef

$(eval $(call handoff_level,head_channel,$(PARTITION_DB),$(HANDOFF_PARTITION_GDS)))
$(eval $(call handoff_level,warbler_rru,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_GDS)))

# PARTITION LEF AND LIBERTY
$(HANDOFF)/head_channel/head_channel.lef: $(PARTITION_VIEWS)/head_channel.lef
	mkdir -p $(@D)
	cp $< $@
	test -s $@

$(HANDOFF)/head_channel/head_channel_%.lib: $(PARTITION_VIEWS)/head_channel_%.lib
	mkdir -p $(@D)
	cp $< $@
	test -s $@

# TOP LEF AND LIBERTY
# write_timing_model gives every corner the slow delays when several are loaded, so each corner has its own session.
$(HANDOFF)/warbler_rru/warbler_rru.lef: $(HANDOFF_TOP_ODB) scripts/handoff_lef.tcl
	@$(call handoff_session,HANDOFF_ODB=$< HANDOFF_LEF=$@,scripts/handoff_lef.tcl)

$(HANDOFF)/warbler_rru/warbler_rru_%.lib: $(HANDOFF_TOP_ODB) $(HANDOFF)/warbler_rru/warbler_rru_%.spef \
  $(HANDOFF)/head_channel/head_channel_%.lib constraints/warbler_rru.sdc scripts/handoff_liberty.tcl
	@$(call handoff_session,HANDOFF_ODB=$< HANDOFF_CORNER=$* HANDOFF_LIB=$@ \
	  HANDOFF_LIBS="$(call handoff_libs_warbler_rru,$*)" HANDOFF_SPEF=$(HANDOFF)/warbler_rru/warbler_rru_$*.spef \
	  HANDOFF_SDC_SOURCE=constraints/warbler_rru.sdc,scripts/handoff_liberty.tcl)

# SOURCES
$(HANDOFF_TOP_ODB) $(HANDOFF_PARTITION_GDS) $(HANDOFF_TOP_GDS):
	@echo "$@ is missing: the level's flow must reach its final database first"; exit 1

.PHONY: handoff
handoff: handoff-head_channel handoff-warbler_rru

# LAYOUT PICTURE AND BUS ROUTES OF THE DIE
# The README's picture of the whole routed die, partitions inside, from the top's merged GDS; and the routed layers
# and spans of each bus that crosses a partition, from the top's final database, which doc/bus_plan.rst follows.
PYTHON_EXE ?= python3
.PHONY: die-picture bus-routes
die-picture:
	$(PYTHON_EXE) scripts/die_picture.py $(HANDOFF_TOP_GDS) doc/images/warbler_rru_die.png 1200

bus-routes:
	mkdir -p build/checks
	openroad -python -no_splash -exit scripts/bus_routes.py $(HANDOFF_TOP_ODB) > build/checks/bus_routes.txt
	@grep -v ORD-0039 build/checks/bus_routes.txt | cut -c1-200
