# TIMING ECO
# A round of repair on the routed partition with sign-off's parasitics. It reads the final database of the variant
# ECO_FROM and writes the fill stage of the variant ECO_TO, from which the flow's own rules write the final database,
# reports, netlist, SPEF and GDS. The round reads the flow's result (base) and writes eco1, the partition's result.
# Until run p13 two rounds were needed; since run p17 the flow comes out of routing near closure.
ECO_FROM        ?= base
ECO_TO          ?= eco1
PARTITION_RESULTS = build/head_channel/results/ihp-sg13g2/head_channel
PARTITION_ROUTED  = $(PARTITION_RESULTS)/$(ECO_FROM)
PARTITION_ECO     = $(PARTITION_RESULTS)/$(ECO_TO)
PARTITION_SPEF  ?= build/signoff/head_channel_$(ECO_FROM)/parasitics
ECO_PLATFORM     = $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_SRAM         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist

.PHONY: eco-head_channel
eco-head_channel: $(PARTITION_ROUTED)/6_final.odb
	mkdir -p $(PARTITION_ECO)
	ECO_ODB=$< ECO_DIR=$(PARTITION_ECO) ECO_SDC=constraints/head_channel.sdc PLATFORM_DIR=$(ECO_PLATFORM) \
	ECO_LIBS_SLOW="$(ECO_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_SRAM)_slow_1p08V_125C.lib" \
	ECO_LIBS_FAST="$(ECO_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ECO_SRAM)_fast_1p32V_m55C.lib" \
	ECO_SPEF_SLOW=$(PARTITION_SPEF)/slow_1p08V_125C.spef ECO_SPEF_FAST=$(PARTITION_SPEF)/fast_1p32V_m40C.spef \
	ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.03 MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	ECO_PRE_EDITS=flow/head_channel/eco_edits.tcl \
	DONT_USE_CELLS="$$($(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/head_channel/config.mk print-DONT_USE_CELLS | sed 's/^DONT_USE_CELLS: //')" \
	FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	openroad -no_init -exit -threads $(NUM_CORES) flow/common/eco.tcl > $(PARTITION_ECO)/eco.log 2>&1 \
	  || (tail -20 $(PARTITION_ECO)/eco.log; exit 1)
	cp $(PARTITION_ECO)/6_1_fill.sdc $(PARTITION_ECO)/6_final.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/head_channel/config.mk \
	  WORK_HOME=build/head_channel FLOW_VARIANT=$(ECO_TO) NUM_CORES=$(NUM_CORES) do-6_report do-gds
