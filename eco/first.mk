# RELEASE 1.2: FIRST GROUP REQUEST AFTER THE SOLVE
# The copy of release 1.1's sources, with the patches in eco/1.2 applied after 1.1's, goes to build/eco/first/src.
FIRST_SOURCE  = build/eco/first/src
FIRST_SCRATCH = build/eco/first/scratch
FIRST_PATCHES = $(ECO_PATCHES) $(sort $(wildcard eco/1.2/*.patch))
FIRST_CASES  ?= track_mask workload erased_latency erased_heads first_collisions

.PHONY: first-source
first-source:
	rm -rf $(FIRST_SCRATCH)
	mkdir -p $(FIRST_SCRATCH) $(FIRST_SOURCE)
	cp -r rtl tb model tests designs $(FIRST_SCRATCH)/
	for patch in $(FIRST_PATCHES); do patch -s -p1 -d $(FIRST_SCRATCH) < $$patch || exit 1; done
	cd $(FIRST_SCRATCH) && python3 model/make_cases.py $(FIRST_CASES)
	rsync -rc --delete $(FIRST_SCRATCH)/ $(FIRST_SOURCE)/
	rm -rf $(FIRST_SCRATCH)

# PATCHED SYNTHESIS
# The top's 1.0 settings on the 1.2 sources, as variant first.
FIRST_VARIANT = first
FIRST_VERILOG = $(addprefix $(FIRST_SOURCE)/,$(filter-out $(ECO_PARTITION),$(shell python3 -c '$(ECO_JSON)' warbler_rru)))

.PHONY: first-synth
first-synth: first-source
	$(MAKE) --no-print-directory synth BLOCK=warbler_rru FLOW_VARIANT=$(FIRST_VARIANT) VERILOG_FILES="$(FIRST_VERILOG)"
	test -s build/warbler_rru/results/$(PLATFORM)/warbler_rru/$(FIRST_VARIANT)/1_2_yosys.v

# CELLS OF THE PATCH
# From the synthesized netlists of 1.1 and 1.2. group_wait is kept by name in synthesis, so that its cone is copied
# whole and the edit script finds it.
FIRST_BASE_NETLIST    = build/warbler_rru/results/$(PLATFORM)/warbler_rru/mask/1_2_yosys.v
FIRST_PATCHED_NETLIST = build/warbler_rru/results/$(PLATFORM)/warbler_rru/$(FIRST_VARIANT)/1_2_yosys.v
FIRST_CONES           = build/eco/first_cones.tcl
export FIRST_CONES

$(FIRST_CONES): $(FIRST_BASE_NETLIST) $(FIRST_PATCHED_NETLIST) scripts/eco_cones.py
	python3 scripts/eco_cones.py --keep u_slice_sequencer.group_wait $(FIRST_BASE_NETLIST) \
	  $(FIRST_PATCHED_NETLIST) $(PARTITION_VIEWS)/head_channel.lef $@ first

.PHONY: first-cones
first-cones: $(FIRST_CONES)

# RELEASE 1.2
# Two rounds from 1.1's final top, as for 1.1: the edits with repair (variant first_edit), then delay cells ahead of
# every endpoint left under 10 ps of hold on first_edit's extracted parasitics (variant first). The first round
# reads 1.1's sign-off parasitics. make release-1.1 must have built 1.1 in the same folder first.
FIRST_EDIT_VARIANT = first_edit
FIRST_EDIT_SIGNOFF = build/signoff/warbler_rru_$(FIRST_EDIT_VARIANT)

.PHONY: eco-first release-1.2
eco-first: $(FIRST_CONES)
	$(MAKE) --no-print-directory eco-round ROUND_FROM=mask ROUND_TO=$(FIRST_EDIT_VARIANT) ROUND_NAME=first \
	  ROUND_SPEF=build/signoff/warbler_rru_mask/parasitics ECO_EDITS=flow/warbler_rru/first_edits.tcl
	signoff run signoff/warbler_rru_first.toml --only parasitics -D routed=$(FIRST_EDIT_VARIANT) -j 3 \
	  --out $(FIRST_EDIT_SIGNOFF)
	$(MAKE) --no-print-directory eco-round ROUND_FROM=$(FIRST_EDIT_VARIANT) ROUND_TO=$(FIRST_VARIANT) ROUND_NAME=first \
	  ROUND_SPEF=$(FIRST_EDIT_SIGNOFF)/parasitics ROUND_HOLD_ALL=1 ROUND_HOLD_MARGIN=0.01 ECO_EDITS=

release-1.2:
	scripts/release_first.sh

.PHONY: drc-extra-first
drc-extra-first:
	signoff run signoff/warbler_rru_first_extra_drc.toml --only drc -j 2 --out build/signoff/warbler_rru_first_extra_drc

# LATENCY OF RELEASES 1.0 AND 1.1 BY ERASED TRACKS
# The 1.2 bench's erased_heads and erased_latency runs on the RTL of 1.0 and 1.1, timed from the request cycle of
# those releases (+request=fixed). Both releases miss the latency bound with three to six erased tracks, so both
# runs fail. The figures of each run are printed before the target fails.
.PHONY: erased-latency
erased-latency: first-source eco-source
	status=0; for release in 1.0 1.1; do \
	  signoff run signoff/erased_latency_$$release.toml --only design,bench -j 2 \
	    --out build/signoff/erased_latency_$$release > build/eco/erased_latency_$$release.log 2>&1 || status=1; \
	  echo "release $$release"; grep -h "^FIGURE latency_cycles_e\|BENCH" build/signoff/erased_latency_$$release/bench/run.*.log; \
	  tail -1 build/eco/erased_latency_$$release.log; \
	done; exit $$status
