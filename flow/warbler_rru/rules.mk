# PARTITION VIEWS
# The top reads the partition as a hard macro: an abstract LEF and one Liberty view per corner, each written in an
# openroad session of its own from the partition's database. PARTITION_STAGE = 4_cts lets the top start before the
# partition is routed.
PARTITION_VIEWS ?= build/warbler_rru/partition
PARTITION_STAGE ?= 6_final
PARTITION_DB     = build/head_channel/results/ihp-sg13g2/head_channel/base/$(PARTITION_STAGE).odb

VIEW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_SRAM     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
VIEW_LIBS_typ  = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(VIEW_SRAM)_typ_1p20V_25C.lib
VIEW_LIBS_slow = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEW_SRAM)_slow_1p08V_125C.lib
VIEW_LIBS_fast = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(VIEW_SRAM)_fast_1p32V_m55C.lib

.PHONY: partition-views
partition-views: $(PARTITION_VIEWS)/head_channel.lef $(PARTITION_VIEWS)/head_channel_slow.lib \
  $(PARTITION_VIEWS)/head_channel_fast.lib

$(PARTITION_VIEWS)/head_channel_%.lib: $(PARTITION_DB) constraints/head_channel.sdc flow/warbler_rru/abstract.tcl
	mkdir -p $(PARTITION_VIEWS)
	ABSTRACT_ODB=$(PARTITION_DB) ABSTRACT_CORNER=$* ABSTRACT_DIR=$(PARTITION_VIEWS) \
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
# A round of repair on the routed top with the sign-off run's parasitics, written beside the flow's results.
TOP_RESULTS = build/warbler_rru/results/ihp-sg13g2/warbler_rru/base
ECO_DIR    ?= build/warbler_rru/eco
ECO_SPEF   ?= build/signoff/warbler_rru/parasitics

.PHONY: eco-warbler_rru
eco-warbler_rru: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(ECO_DIR)
	ECO_ODB=$< ECO_DIR=$(ECO_DIR) ECO_SDC=constraints/warbler_rru.sdc PLATFORM_DIR=$(VIEW_PLATFORM) \
	ECO_LIBS_SLOW="$(VIEW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PARTITION_VIEWS)/head_channel_slow.lib" \
	ECO_LIBS_FAST="$(VIEW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PARTITION_VIEWS)/head_channel_fast.lib" \
	ECO_SPEF_SLOW=$(ECO_SPEF)/slow_1p08V_125C.spef ECO_SPEF_FAST=$(ECO_SPEF)/fast_1p32V_m40C.spef \
	FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	openroad -no_init -exit -threads $(NUM_CORES) flow/warbler_rru/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/eco.log; exit 1)
