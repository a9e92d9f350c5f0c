# ECO ROUND ON THE ROUTED TOP
ROUND_FROM   ?= heco
ROUND_TO     ?= mask
ROUND_SPEF   ?= build/signoff/warbler_rru/parasitics
ROUND_REPAIR ?= 1
# Hold: the margin, and whether every endpoint under it is taken (1) or only those that the edits made worse (0).
ROUND_HOLD_MARGIN ?= 0.03
ROUND_HOLD_ALL    ?= 0
ECO_EDITS    ?=
# Prefix of the round's delay cells.
ROUND_NAME   ?= mask

ROUND_ROUTED = build/warbler_rru/results/ihp-sg13g2/warbler_rru/$(ROUND_FROM)
ROUND_DIR    = build/warbler_rru/results/ihp-sg13g2/warbler_rru/$(ROUND_TO)
ROUND_LOGS   = build/eco/round

.PHONY: eco-round
eco-round: $(ROUND_ROUTED)/6_final.odb
	mkdir -p $(ROUND_DIR) $(ROUND_LOGS)
	ECO_ODB=$< ECO_DIR=$(ROUND_DIR) ECO_SDC=constraints/warbler_rru.sdc PLATFORM_DIR=$(VIEW_PLATFORM) \
	ECO_LIBS_SLOW="$(VIEW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PARTITION_VIEWS)/head_channel_slow.lib" \
	ECO_LIBS_FAST="$(VIEW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PARTITION_VIEWS)/head_channel_fast.lib" \
	ECO_SPEF_SLOW=$(ROUND_SPEF)/slow_1p08V_125C.spef ECO_SPEF_FAST=$(ROUND_SPEF)/fast_1p32V_m40C.spef \
	ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=$(ROUND_HOLD_MARGIN) ECO_HOLD_ALL=$(ROUND_HOLD_ALL) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	ECO_REPAIR=$(ROUND_REPAIR) ECO_EDITS=$(ECO_EDITS) ECO_NAME=$(ROUND_NAME) \
	DONT_USE_CELLS="$$($(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/warbler_rru/config.mk print-DONT_USE_CELLS | sed 's/^DONT_USE_CELLS: //')" \
	FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	openroad -no_init -exit -threads $(NUM_CORES) flow/warbler_rru/mask_eco.tcl > $(ROUND_LOGS)/$(ROUND_TO).log 2>&1 \
	  || (tail -20 $(ROUND_LOGS)/$(ROUND_TO).log; exit 1)
	cp $(ROUND_DIR)/6_1_fill.sdc $(ROUND_DIR)/6_final.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/warbler_rru/config.mk \
	  WORK_HOME=build/warbler_rru FLOW_VARIANT=$(ROUND_TO) NUM_CORES=$(NUM_CORES) \
	  PARTITION_VIEWS=$(PARTITION_VIEWS) do-6_report do-gds
