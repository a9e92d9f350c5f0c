# PARTITION VIEWS
# The top reads the partition as a hard macro: an abstract LEF and one Liberty view per corner, each written in an
# openroad session of its own from the partition's database. PARTITION_STAGE = 4_cts lets the top start before the
# partition is routed.
PARTITION_VIEWS ?= build/warbler_rru/partition
PARTITION_STAGE ?= 6_final
# The routed partition is the result of its ECO stage.
PARTITION_VARIANT ?= $(if $(filter 6_final,$(PARTITION_STAGE)),eco1,base)
PARTITION_DB      ?= build/head_channel/results/ihp-sg13g2/head_channel/$(PARTITION_VARIANT)/$(PARTITION_STAGE).odb

VIEW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_SRAM     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
VIEW_LIBS_typ  = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(VIEW_SRAM)_typ_1p20V_25C.lib
VIEW_LIBS_slow = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEW_SRAM)_slow_1p08V_125C.lib
VIEW_LIBS_fast = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(VIEW_SRAM)_fast_1p32V_m55C.lib

.PHONY: partition-views
partition-views: $(PARTITION_VIEWS)/head_channel.lef $(PARTITION_VIEWS)/head_channel_slow.lib \
  $(PARTITION_VIEWS)/head_channel_fast.lib

# A routed partition's views are timed with its wires extracted at each corner, scaled as sign-off scales them. The
# flow's own SPEF is nominal, and with it the slow view was 0.06 ns early at outer_out_valid (run p17). A placed
# partition has no wires, and its views are timed with placement estimates.
VIEW_SPEF = $(if $(filter 6_final,$(PARTITION_STAGE)),$(PARTITION_VIEWS)/head_channel_$(1).spef)

$(PARTITION_VIEWS)/head_channel_%.spef: $(PARTITION_DB) scripts/handoff_spef.tcl
	mkdir -p $(PARTITION_VIEWS)
	HANDOFF_ODB=$(PARTITION_DB) HANDOFF_CORNER=$* HANDOFF_SPEF=$@ HANDOFF_RCX_RULES=$(VIEW_PLATFORM)/rcx_patterns.rules \
	openroad -no_init -exit scripts/handoff_spef.tcl > $(PARTITION_VIEWS)/head_channel_$*_spef.log 2>&1 \
	  || (tail -20 $(PARTITION_VIEWS)/head_channel_$*_spef.log; exit 1)
	test -s $@

.SECONDEXPANSION:
$(PARTITION_VIEWS)/head_channel_%.lib: $(PARTITION_DB) constraints/head_channel.sdc flow/warbler_rru/abstract.tcl \
  $$(call VIEW_SPEF,$$*)
	mkdir -p $(PARTITION_VIEWS)
	ABSTRACT_ODB=$(PARTITION_DB) ABSTRACT_CORNER=$* ABSTRACT_DIR=$(PARTITION_VIEWS) ABSTRACT_SPEF=$(call VIEW_SPEF,$*) \
	ABSTRACT_SDC=constraints/head_channel.sdc ABSTRACT_LIBS="$(VIEW_LIBS_$*)" PLATFORM_DIR=$(VIEW_PLATFORM) \
	openroad -no_init -exit flow/warbler_rru/abstract.tcl > $(PARTITION_VIEWS)/head_channel_$*.log 2>&1 \
	  || (tail -20 $(PARTITION_VIEWS)/head_channel_$*.log; exit 1)
	test -s $@

$(PARTITION_VIEWS)/head_channel.lef: $(PARTITION_VIEWS)/head_channel_typ.lib
	test -s $@

$(PARTITION_DB):
	@echo "$@ is missing: run the partition's flow to $(PARTITION_STAGE) first"; exit 1

synth-warbler_rru floorplan-warbler_rru: partition-views

# TIMING ECO
# One round on the routed top (TOP_FROM) with sign-off's parasitics and the partition's views. It writes the fill
# stage of the variant TOP_TO, from which the flow's own rules write the final database, reports, netlist, SPEF and
# GDS. On the top, repair from the stored routes stopped on a net of the flow's own repair (RSZ-0074, run t4), and
# after a fresh global route the first change to the netlist stopped the incremental router (GRT-0703, run t5-eco):
# such a session holds no global route for a routed net (record rcheck). The top's round therefore estimates the nets
# that repair changes from placement and keeps sign-off's parasitics on all others (ECO_PLACEMENT_ESTIMATES = 1).
TOP_FROM       ?= base
TOP_TO         ?= eco
TOP_ROUTED      = build/warbler_rru/results/ihp-sg13g2/warbler_rru/$(TOP_FROM)
TOP_ECO         = build/warbler_rru/results/ihp-sg13g2/warbler_rru/$(TOP_TO)
TOP_SPEF       ?= build/signoff/warbler_rru_routed/parasitics
TOP_ECO_REPAIR ?= 1
TOP_ECO_EDITS  ?=

.PHONY: eco-warbler_rru
eco-warbler_rru: $(TOP_ROUTED)/6_final.odb
	mkdir -p $(TOP_ECO)
	ECO_ODB=$< ECO_DIR=$(TOP_ECO) ECO_SDC=constraints/warbler_rru.sdc PLATFORM_DIR=$(VIEW_PLATFORM) \
	ECO_LIBS_SLOW="$(VIEW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PARTITION_VIEWS)/head_channel_slow.lib" \
	ECO_LIBS_FAST="$(VIEW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PARTITION_VIEWS)/head_channel_fast.lib" \
	ECO_SPEF_SLOW=$(TOP_SPEF)/slow_1p08V_125C.spef ECO_SPEF_FAST=$(TOP_SPEF)/fast_1p32V_m40C.spef \
	ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.03 MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	ECO_REPAIR=$(TOP_ECO_REPAIR) ECO_PRE_EDITS=$(TOP_ECO_EDITS) ECO_PLACEMENT_ESTIMATES=1 PARTITION=head_channel \
	DONT_USE_CELLS="$$($(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/warbler_rru/config.mk print-DONT_USE_CELLS | sed 's/^DONT_USE_CELLS: //')" \
	FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	openroad -no_init -exit -threads $(NUM_CORES) flow/common/eco.tcl > $(TOP_ECO)/eco.log 2>&1 \
	  || (tail -20 $(TOP_ECO)/eco.log; exit 1)
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/warbler_rru/config.mk \
	  WORK_HOME=build/warbler_rru FLOW_VARIANT=$(TOP_TO) NUM_CORES=$(NUM_CORES) \
	  PARTITION_VIEWS=$(PARTITION_VIEWS) do-6_report do-gds

# CLOCK ECO
# The same round without repair, for the delay cells of clock_eco_edits.tcl ahead of the clock gates that the tree
# builder hung on the partitions' branch. It reads sign-off's parasitics of the routed top (TOP_SPEF) and writes the
# variant ceco. Since run t8 the clock hook inserts those cells before repair, so make signoff runs no clock ECO.
.PHONY: clock-eco-warbler_rru
clock-eco-warbler_rru:
	$(MAKE) --no-print-directory eco-warbler_rru TOP_TO=ceco TOP_ECO_REPAIR=0 \
	  TOP_ECO_EDITS=flow/warbler_rru/clock_eco_edits.tcl

# LAST ECO ROUND
# The same round with repair, after the clock balance and a delay cell ahead of each data pin that misses hold at
# sign-off (hold_eco_edits.tcl): slew, capacitance, setup and hold are repaired on sign-off's parasitics. It reads
# the parasitics of the routed top and writes the variant heco, which the top's sign-off, the checks across the
# hierarchy and the hand-off read. make signoff runs it on every build, with
# TOP_SPEF=build/signoff/warbler_rru_base/parasitics from a timing run on the flow's routed top.
.PHONY: hold-eco-warbler_rru
hold-eco-warbler_rru:
	$(MAKE) --no-print-directory eco-warbler_rru TOP_TO=heco TOP_ECO_REPAIR=1 \
	  TOP_ECO_EDITS=flow/warbler_rru/hold_eco_edits.tcl
