export DESIGN_NAME = head_channel
export PLATFORM    = ihp-sg13g2

export WORK_HOME    ?= build/head_channel
export FLOW_VARIANT ?= base

BLOCK_DIR = flow/head_channel
COMMON    = flow/common
SRAM      = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# SOURCES
# The list is read once: as a recursive variable it cost a Python start at each of its many uses in the flow.
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/head_channel.json"))["files"]))')
endif
export SDC_FILE      ?= constraints/head_channel.sdc
export BLOCK_SDC      = $(SDC_FILE)

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)
export CORNERS              = slow fast

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
# Each macro pair's bank select stays a module, so that it is placed beside its pair (slice_memory.sv).
export SYNTH_KEEP_MODULES = $(foreach pair,0 1,pair_select$$head_channel.u_slice_memory.g_pair[$(pair)].u_select)

# FLOORPLAN
# The outline is sized from the synthesis report at the starting utilization,
# at the height that the partition shares with the spine.
export PRE_FLOORPLAN_TCL   = $(COMMON)/outline.tcl
export OUTLINE_HEIGHT      = 1512
export OUTLINE_UTILIZATION = 54
# The outline frozen at RTL freeze (run p5). The bank select of commit 4104944 made synthesis 0.08% larger, and at
# 54% the width came to 806.40 um, over the locked die-area goal (run p21e).
export OUTLINE_WIDTH       = 805.44
export OUTLINE_MARGIN      = 3.84 3.78
export MAKE_TRACKS         = $(COMMON)/tracks.tcl
export FASTROUTE_TCL       = $(COMMON)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(BLOCK_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(COMMON)/fix_placed.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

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
# The register band and the logic north of the SRAMs, and the logic rows east of them.
export SPARE_REGIONS = 20 1000 785 1505  500 20 690 1000

# PLACEMENT
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 0
export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_chains.tcl
export POST_RESIZE_TCL       = $(COMMON)/place_repair.tcl
export SCAN_CHAINS           = 4
export SCAN_PORT_OFFSET      = 16
export SCAN_PORT_BUFFER      = sg13g2_buf_2
export SCAN_END_EXCLUDE      = *reset_retime*

# CLOCK TREE
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BLOCK_DIR)/clock.tcl
export HOLD_SLACK_MARGIN      = 0.08

# REPAIR MARGINS AND PARASITICS
# Sign-off extracts 12% more wire capacitance at slow than the platform's estimates (record c1); each corner gets
# sign-off's scale (flow/common/layer_rc.tcl), as at the top. Run p13 still missed 57 slew and 16 capacitance pins
# and 0.194 ns of setup after two ECO rounds, so repair keeps margins on slew, capacitance and setup. Routed long
# nets carried 20 to 50% more capacitance than their global-route estimates (run p17), and sign-off read a hold
# miss of 0.037 ns at the head ports' ready outputs where the flow left 0.05 ns, hence the margins of 0.3 and 0.08 ns.
export LAYER_PARASITICS_FILE = $(COMMON)/layer_rc.tcl
export SETUP_SLACK_MARGIN    = 0.3
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# ROUTING
# Fill goes in before detailed routing, so that no diode fits after it. The router's last antenna misses are
# repaired in the ECO stage, which takes the fill out first.
export FILL_CELLS                   = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL         = $(COMMON)/fill.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL        = $(BLOCK_DIR)/global_route.tcl
export COMMON_DIR                   = $(COMMON)
export BLOCK_DIR_PATH               = $(BLOCK_DIR)

# STAGE INPUTS
# The stock rules do not depend on the hook scripts. These lines make an
# edited script rerun the stage that sources it and every stage after it.
RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
$(RESULTS)/2_1_floorplan.odb: $(COMMON)/spares.tcl $(COMMON)/outline.tcl $(COMMON)/pins.tcl $(COMMON)/tracks.tcl $(COMMON)/fastroute.tcl $(BLOCK_DIR)/floorplan.tcl
$(RESULTS)/3_3_place_gp.odb: $(COMMON)/scan_chains.tcl
$(RESULTS)/3_4_place_resized.odb: $(COMMON)/place_repair.tcl $(COMMON)/layer_rc.tcl
$(RESULTS)/4_1_cts.odb: $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/macro_clock.tcl $(COMMON)/clock_fanout.tcl
$(RESULTS)/5_1_grt.odb: $(COMMON)/grt_repair.tcl $(BLOCK_DIR)/global_route.tcl $(BLOCK_DIR)/input_antennas.tcl
$(RESULTS)/5_2_route.odb: $(COMMON)/fill.tcl
