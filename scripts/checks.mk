# CHECKS ACROSS THE HIERARCHY
# Sign-off judges each level alone, so these targets read the routed results of both levels together.
CHECK_OUT      ?= build/checks
CHECK_THREADS  ?= 4
CHECK_TOP      ?= warbler_rru
CHECK_PARTITION ?= head_channel
CHECK_MACRO    ?= RM_IHPSG13_1P_512x32_c2_bm_bist

CHECK_TOP_DIR       ?= build/$(CHECK_TOP)/results/ihp-sg13g2/$(CHECK_TOP)/heco
CHECK_PARTITION_DIR ?= build/$(CHECK_PARTITION)/results/ihp-sg13g2/$(CHECK_PARTITION)/eco1
CHECK_TOP_ODB       ?= $(CHECK_TOP_DIR)/6_final.odb
CHECK_PARTITION_ODB ?= $(CHECK_PARTITION_DIR)/6_final.odb
CHECK_TOP_SDC       ?= constraints/$(CHECK_TOP).sdc
CHECK_PARTITION_SDC ?= constraints/$(CHECK_PARTITION).sdc

# CORNERS
# The kit characterizes its SRAM at -55 C for the fast corner, against -40 C for the cells.
CHECK_CELL_LIBS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
CHECK_MACRO_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(CHECK_MACRO)
CHECK_LIBS_slow ?= $(CHECK_CELL_LIBS)_slow_1p08V_125C.lib $(CHECK_MACRO_LIBS)_slow_1p08V_125C.lib
CHECK_LIBS_fast ?= $(CHECK_CELL_LIBS)_fast_1p32V_m40C.lib $(CHECK_MACRO_LIBS)_fast_1p32V_m55C.lib

# NETLISTS AND PARASITICS
# The sign-off run writes each level's netlist and extracts it at each corner (slow with maximum RC, fast with
# minimum RC). Where no such run has left its files, the flow's extraction stands in, and every session names the
# files it read. The flow's own netlist leaves out the antenna diodes that its SPEF names, so the netlist is then
# written afresh from the final database.
CHECK_SIGNOFF_DIR ?= build/signoff
check_netlist = $(firstword $(wildcard $(CHECK_SIGNOFF_DIR)/$(1)/layout/final.v) $(CHECK_OUT)/$(1).v)
CHECK_TOP_V       ?= $(call check_netlist,$(CHECK_TOP))
CHECK_PARTITION_V ?= $(call check_netlist,$(CHECK_PARTITION))

$(CHECK_OUT)/$(CHECK_TOP).v: $(CHECK_TOP_ODB)
$(CHECK_OUT)/$(CHECK_PARTITION).v: $(CHECK_PARTITION_ODB)
$(CHECK_OUT)/$(CHECK_TOP).v $(CHECK_OUT)/$(CHECK_PARTITION).v:
	@echo "netlist $@"
	@mkdir -p $(CHECK_OUT)
	@CHECK_ODB=$< CHECK_NETLIST=$@ openroad -no_init -no_splash -exit scripts/write_netlist.tcl > $@.log 2>&1 \
	  || (tail -5 $@.log; exit 1)

CHECK_CORNER_slow  = slow_1p08V_125C
CHECK_CORNER_fast  = fast_1p32V_m40C
check_spef = $(firstword $(wildcard $(CHECK_SIGNOFF_DIR)/$(1)/parasitics/$(CHECK_CORNER_$(2)).spef) $(3)/6_final.spef)
CHECK_TOP_SPEF_slow       ?= $(call check_spef,$(CHECK_TOP),slow,$(CHECK_TOP_DIR))
CHECK_TOP_SPEF_fast       ?= $(call check_spef,$(CHECK_TOP),fast,$(CHECK_TOP_DIR))
CHECK_PARTITION_SPEF_slow ?= $(call check_spef,$(CHECK_PARTITION),slow,$(CHECK_PARTITION_DIR))
CHECK_PARTITION_SPEF_fast ?= $(call check_spef,$(CHECK_PARTITION),fast,$(CHECK_PARTITION_DIR))

# LIMITS
# The specification's clock limits at the slow corner and its channel width, and the local budget between an SRAM
# and its capture registers, which the slack of the read path sets.
CHECK_INSERTION_MAX           ?= 5.1
CHECK_PARTITION_INSERTION_MAX ?= 3.0
CHECK_SKEW_MAX                ?= 0.8
CHECK_MACRO_SKEW_MAX          ?= 0.2
CHECK_CHANNEL_MAX             ?= 40

check_env = CHECK_TOP=$(CHECK_TOP) CHECK_PARTITION=$(CHECK_PARTITION) CHECK_MACRO=$(CHECK_MACRO) \
	CHECK_CORNER=$(1) CHECK_LIBS="$(CHECK_LIBS_$(1))" \
	CHECK_TOP_V=$(CHECK_TOP_V) CHECK_PARTITION_V=$(CHECK_PARTITION_V) \
	CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_$(1)) CHECK_PARTITION_SPEF=$(CHECK_PARTITION_SPEF_$(1)) \
	CHECK_TOP_SDC=$(CHECK_TOP_SDC) CHECK_PARTITION_SDC=$(CHECK_PARTITION_SDC) \
	CHECK_INSERTION_MAX=$(CHECK_INSERTION_MAX) CHECK_PARTITION_INSERTION_MAX=$(CHECK_PARTITION_INSERTION_MAX) \
	CHECK_SKEW_MAX=$(CHECK_SKEW_MAX) CHECK_MACRO_SKEW_MAX=$(CHECK_MACRO_SKEW_MAX)

# A session passes only on exit status 0 and a last line that says PASS, so a session that stops early fails.
check_run = mkdir -p $(CHECK_OUT); \
	$(2) > $(CHECK_OUT)/$(1).log 2>&1; status=$$?; \
	grep -E '^(Error|FAIL)|: (PASS|FAIL)$$' $(CHECK_OUT)/$(1).log || tail -n 3 $(CHECK_OUT)/$(1).log; \
	[ $$status -eq 0 ] && tail -n 1 $(CHECK_OUT)/$(1).log | grep -q ': PASS$$'

check_sta = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

# FLAT TIMING
# One session for each mode and corner, as sign-off times them.
CHECK_TIMING_RUNS = func-slow func-fast shift-slow shift-fast

.PHONY: flat-timing clock-report macro-skew utilization hierarchy-checks
flat-timing:
	@status=0; for run in $(CHECK_TIMING_RUNS); do \
	  $(MAKE) --no-print-directory flat-timing-$$run || status=1; \
	done; exit $$status

flat-timing-%: $(CHECK_TOP_V) $(CHECK_PARTITION_V)
	@echo "flat timing $*"
	@$(call check_run,flat_timing_$*,MODE=$(word 1,$(subst -, ,$*)) \
	  $(call check_env,$(word 2,$(subst -, ,$*))) $(check_sta) scripts/flat_timing.tcl)

# CLOCK TREE OF THE DIE
# Scan shift opens every clock gate, so every flop has a clock there. In the functional mode tied inputs stop some.
clock-report:
	@status=0; for corner in slow fast; do \
	  $(MAKE) --no-print-directory clock-report-$$corner || status=1; \
	done; exit $$status

clock-report-%: $(CHECK_TOP_V) $(CHECK_PARTITION_V)
	@echo "clock report $*"
	@$(call check_run,clock_report_$*,MODE=shift $(call check_env,$*) $(check_sta) scripts/clock_report.tcl)

# SRAM TO CAPTURE SKEW
# The budget holds at both corners.
macro-skew:
	@status=0; for corner in slow fast; do \
	  $(MAKE) --no-print-directory macro-skew-$$corner || status=1; \
	done; exit $$status

macro-skew-%: $(CHECK_PARTITION_V)
	@echo "macro skew $*"
	@$(call check_run,macro_skew_$*,MODE=func $(call check_env,$*) $(check_sta) scripts/macro_skew.tcl)

# UTILIZATION AND CHANNELS
utilization:
	@echo "utilization"
	@$(call check_run,utilization,openroad -python -no_splash -exit scripts/utilization.py \
	  --partition $(CHECK_PARTITION_ODB) --top $(CHECK_TOP_ODB) --partition-name $(CHECK_PARTITION) \
	  --channel-max $(CHECK_CHANNEL_MAX))

# STRICT ANTENNA DECK
# The kit's deck with a diode counted only where it joins the gate's net on the layer checked, on the final GDS of
# each level. A ratio up to 220 may stand with this deck; the kit's limit is 200. Each level takes about 15 to 30
# minutes on one core.
CHECK_ANTENNA_MAX ?= 220
CHECK_PARTITION_GDS ?= $(CHECK_PARTITION_DIR)/6_final.gds
CHECK_TOP_GDS       ?= $(CHECK_TOP_DIR)/6_final.gds
.PHONY: antenna-strict
antenna-strict:
	@echo "strict antenna deck"
	@scripts/antenna_strict.sh $(CHECK_OUT)/antenna $(CHECK_ANTENNA_MAX) \
	  $(CHECK_PARTITION)=$(CHECK_PARTITION_GDS) $(CHECK_TOP)=$(CHECK_TOP_GDS)

hierarchy-checks:
	@status=0; for check in flat-timing clock-report macro-skew utilization; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

