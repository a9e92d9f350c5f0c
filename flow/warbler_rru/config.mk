export DESIGN_NAME = warbler_rru
export PLATFORM    = ihp-sg13g2

export WORK_HOME    ?= build/warbler_rru
export FLOW_VARIANT ?= base

BLOCK_DIR = flow/warbler_rru
COMMON    = flow/common

# SOURCES
# The partition's own sources stay out of the top's synthesis, because it enters as a black box. The station and
# clock gate wrappers are shared with the spine.
DESIGN_FILES     = import json, sys; print(" ".join(json.load(open(f"designs/{sys.argv[1]}.json"))["files"]))
SHARED_FILES     = rtl/clock_gate.sv rtl/skid_buffer.sv
PARTITION_FILES := $(filter-out $(SHARED_FILES),$(shell python3 -c '$(DESIGN_FILES)' head_channel))
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(filter-out $(PARTITION_FILES),$(shell python3 -c '$(DESIGN_FILES)' warbler_rru))
endif
export SDC_FILE      ?= constraints/warbler_rru.sdc
export BLOCK_SDC      = $(SDC_FILE)

# PARTITION VIEWS
# The partition enters as a hard macro. Synthesis takes it as a black box from its Liberty view, and the views are
# written from the partition's database by the rule in rules.mk.
export PARTITION       = head_channel
export PARTITION_VIEWS ?= build/warbler_rru/partition
export PARTITION_GDS  ?= build/head_channel/results/$(PLATFORM)/head_channel/eco1/6_final.gds

export ADDITIONAL_LEFS      = $(PARTITION_VIEWS)/$(PARTITION).lef
export ADDITIONAL_GDS       = $(PARTITION_GDS)
export ADDITIONAL_TYP_LIBS  = $(PARTITION_VIEWS)/$(PARTITION)_typ.lib
export ADDITIONAL_SLOW_LIBS = $(PARTITION_VIEWS)/$(PARTITION)_slow.lib
export ADDITIONAL_FAST_LIBS = $(PARTITION_VIEWS)/$(PARTITION)_fast.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)
export CORNERS              = slow fast

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The die is built around the partition's outline with the spine at its starting utilization.
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/outline.tcl
export SPINE_UTILIZATION = 52
# The outline of release 2.0: the spine that the 2.0 synthesis gives at 52%, which the die-area goal holds.
export SPINE_WIDTH       = 445.92
export EDGE_BAND         = 40
export CHANNEL_WIDTH     = 40
export OUTLINE_MARGIN    = 3.84 3.78
export MAKE_TRACKS       = $(COMMON)/tracks.tcl
export FASTROUTE_TCL     = $(COMMON)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL           = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_PLACE_HALO  = 1.92 3.78

# SPARE CELLS
# Groups for metal-only changes, placed and fixed after the power grid (spares.tcl; doc/plan.rst, spare cells). The
# group holds the kinds that the edit rounds of releases 1.1 and 1.2 added, and the regions are where this level's
# logic is placed.
export POST_PDN_TCL = $(COMMON)/spares.tcl
export SPARE_GROUP  = sg13g2_sdfrbpq_1*2 sg13g2_slgcp_1 sg13g2_inv_1*2 sg13g2_nand2_1*2 sg13g2_nor2_1*2 \
  sg13g2_nand3_1 sg13g2_nor3_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xnor2_1 sg13g2_buf_4 sg13g2_dlygate4sd1_1
export SPARE_PITCH  = 200
export SPARE_WIDTH  = 28.8
export SPARE_CLOCK  = clk
# The spine, and the boundary stations in the channels and edge bands beside the partitions.
export SPARE_REGIONS = 1700 320 2208 1580  3.84 1180 40.32 1580  845.76 1180 885.6 1580 \
  3022.08 1180 3061.92 1580  3867.36 1180 3903.84 1580

# PLACEMENT
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 0
export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_chains.tcl
export POST_RESIZE_TCL       = $(COMMON)/place_repair.tcl
export SCAN_CHAINS           = 4
export SCAN_PORT_FIRST       = 16
export SCAN_PORT_OFFSET      = 16
export SCAN_PORT_BUFFER      = sg13g2_buf_2
export SCAN_END_EXCLUDE      = *u_reset_sync.first_q*

# CLOCK TREE
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BLOCK_DIR)/clock.tcl
# Sign-off's extracted parasitics read worse than the global route's estimate: run t4 repaired to -0.33 ns at global
# route (a partition pin it cannot reach) and read -0.58 ns at sign-off on the solver's row update, and hold repaired
# with 0.05 ns read -0.054 ns at fast. Repair at the tree and at global route keeps margins for both.
export SETUP_SLACK_MARGIN     = 0.2
export HOLD_SLACK_MARGIN      = 0.1
# Sign-off scales wire capacitance by 1.12 at slow and 0.88 at fast; the platform's estimates are nominal at every
# corner, which left run t5 0.31 ns short of its own +0.17 ns at sign-off. Every stage here estimates each corner as
# sign-off extracts it.
export LAYER_PARASITICS_FILE  = $(COMMON)/layer_rc.tcl

# GLOBAL ROUTE
# Antenna cells go beside the partitions' pins before the first route, and the stock repair follows it.
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/antenna.tcl

# DETAILED ROUTE AND FILL
# Fill goes in after detailed routing, because the stock antenna repair that follows the router places diodes and
# finds no free site once the rows are filled (DPL-0036).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# STAGE INPUTS
RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
$(RESULTS)/2_1_floorplan.odb: $(COMMON)/spares.tcl $(ADDITIONAL_LEFS) $(BLOCK_DIR)/outline.tcl $(COMMON)/pins.tcl $(COMMON)/tracks.tcl \
  $(COMMON)/fastroute.tcl $(BLOCK_DIR)/floorplan.tcl
$(RESULTS)/3_3_place_gp.odb: $(COMMON)/scan_chains.tcl $(COMMON)/layer_rc.tcl
$(RESULTS)/4_1_cts.odb: $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/early_gates.tcl
$(RESULTS)/5_1_grt.odb: $(BLOCK_DIR)/antenna.tcl
