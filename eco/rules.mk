# RELEASE 1.1: TRACK MASK
# The 1.0 sources stay as they are. The patches in eco/ apply, in name order, to a copy of rtl/, tb/, model/,
# tests/ and designs/ under build/eco/src, where the patched model writes the new cases. The copy is built in a scratch folder
# and synchronized by content, so that an unchanged file keeps its date and synthesis does not run again.
ECO_SOURCE  = build/eco/src
ECO_SCRATCH = build/eco/scratch
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CASES  ?= track_mask

.PHONY: eco-source
eco-source:
	rm -rf $(ECO_SCRATCH)
	mkdir -p $(ECO_SCRATCH) $(ECO_SOURCE)
	cp -r rtl tb model tests designs $(ECO_SCRATCH)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SCRATCH) < $$patch || exit 1; done
	$(if $(ECO_CASES),cd $(ECO_SCRATCH) && python3 model/make_cases.py $(ECO_CASES))
	rsync -rc --delete $(ECO_SCRATCH)/ $(ECO_SOURCE)/
	rm -rf $(ECO_SCRATCH)

# PATCHED SYNTHESIS
# The top's 1.0 settings (flow/warbler_rru/config.mk) on the copy's sources, as variant mask. The partition stays a
# black box read from its 1.0 views.
ECO_VARIANT   = mask
ECO_JSON      = import json, sys; print(" ".join(json.load(open(f"designs/{sys.argv[1]}.json"))["files"]))
ECO_PARTITION = $(filter-out rtl/clock_gate.sv rtl/skid_buffer.sv,$(shell python3 -c '$(ECO_JSON)' head_channel))
ECO_VERILOG   = $(addprefix $(ECO_SOURCE)/,$(filter-out $(ECO_PARTITION),$(shell python3 -c '$(ECO_JSON)' warbler_rru)))

.PHONY: eco-synth
eco-synth: eco-source
	$(MAKE) --no-print-directory synth BLOCK=warbler_rru FLOW_VARIANT=$(ECO_VARIANT) VERILOG_FILES="$(ECO_VERILOG)"
	test -s build/warbler_rru/results/$(PLATFORM)/warbler_rru/$(ECO_VARIANT)/1_2_yosys.v

# CELLS OF THE PATCH
# The new registers, clock gates and their cones, and the 1.0 registers that change, from both synthesized
# netlists; the ECO stage adds them to the routed top.
ECO_BASE_NETLIST    = build/warbler_rru/results/$(PLATFORM)/warbler_rru/base/1_2_yosys.v
ECO_PATCHED_NETLIST = build/warbler_rru/results/$(PLATFORM)/warbler_rru/$(ECO_VARIANT)/1_2_yosys.v
ECO_CONES           = build/eco/mask_cones.tcl
export MASK_CONES   = $(ECO_CONES)

$(ECO_CONES): $(ECO_BASE_NETLIST) $(ECO_PATCHED_NETLIST) scripts/eco_cones.py
	python3 scripts/eco_cones.py $(ECO_BASE_NETLIST) $(ECO_PATCHED_NETLIST) $(PARTITION_VIEWS)/head_channel.lef $@

.PHONY: eco-cones
eco-cones: $(ECO_CONES)

# RELEASE 1.1
# The ECO round from 1.0's final top with the edits of the patch, then its sign-off and the checks across the
# hierarchy. make signoff must have built release 1.0 in the same folder first.
# The ECO stage has two rounds. The first adds the patch's cells to 1.0's final top (variant heco) and repairs what
# they change, as variant mask_edit. Sign-off extracts that top, and a second round on its own parasitics puts delay
# cells ahead of every endpoint left under 10 ps of hold, as variant mask: a rerouted net or a clock branch that
# gained a tap moves 1.0 scan links by a few picoseconds, which only extraction shows (run mask1: two links at
# -0.019 and -0.006 ns at fast, where the first round's estimate had them met).
ECO_EDIT_VARIANT = mask_edit
ECO_EDIT_SIGNOFF = build/signoff/warbler_rru_$(ECO_EDIT_VARIANT)

.PHONY: eco-mask release-1.1
eco-mask: $(ECO_CONES)
	$(MAKE) --no-print-directory eco-round ROUND_FROM=heco ROUND_TO=$(ECO_EDIT_VARIANT) \
	  ECO_EDITS=flow/warbler_rru/mask_edits.tcl
	signoff run signoff/warbler_rru_mask.toml --only parasitics -D routed=$(ECO_EDIT_VARIANT) -j 3 \
	  --out $(ECO_EDIT_SIGNOFF)
	$(MAKE) --no-print-directory eco-round ROUND_FROM=$(ECO_EDIT_VARIANT) ROUND_TO=$(ECO_VARIANT) \
	  ROUND_SPEF=$(ECO_EDIT_SIGNOFF)/parasitics ROUND_HOLD_ALL=1 ROUND_HOLD_MARGIN=0.01 ECO_EDITS=

release-1.1:
	scripts/release_mask.sh

# PICTURE OF THE ECO'S REGION
# The 300 um square of the top that holds most of the ECO's new cells, in the start top (before) and in the ECO's
# (after, new cells highlighted), for the run record: doc/images/$(PICTURE_NAME)_region_before.png and _after.png.
# Release 1.1 by default; PICTURE_FROM=mask PICTURE_TO=first PICTURE_NAME=first draws release 1.2.
PICTURE_FROM ?= heco
PICTURE_TO   ?= $(ECO_VARIANT)
PICTURE_NAME ?= mask
ECO_PICTURE_DIR = build/eco/picture_$(PICTURE_NAME)
ECO_PICTURE_RUN = ECO_PICTURE_NAMES=$(ECO_PICTURE_DIR)/start_cells.txt ECO_PICTURE_AREA=$(ECO_PICTURE_DIR)/area.txt \
  ECO_PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen
ECO_RESULTS = build/warbler_rru/results/$(PLATFORM)/warbler_rru

.PHONY: eco-picture
eco-picture:
	mkdir -p $(ECO_PICTURE_DIR) doc/images
	$(ECO_PICTURE_RUN) ECO_PICTURE_STEP=names ECO_PICTURE_ODB=$(ECO_RESULTS)/$(PICTURE_FROM)/6_final.odb \
	  openroad -no_init -exit flow/warbler_rru/eco_picture.tcl > $(ECO_PICTURE_DIR)/names.log 2>&1
	$(ECO_PICTURE_RUN) ECO_PICTURE_STEP=after ECO_PICTURE_ODB=$(ECO_RESULTS)/$(PICTURE_TO)/6_final.odb \
	  ECO_PICTURE_FILE=doc/images/$(PICTURE_NAME)_region_after.png \
	  openroad -no_init -gui -exit flow/warbler_rru/eco_picture.tcl > $(ECO_PICTURE_DIR)/after.log 2>&1
	$(ECO_PICTURE_RUN) ECO_PICTURE_STEP=before ECO_PICTURE_ODB=$(ECO_RESULTS)/$(PICTURE_FROM)/6_final.odb \
	  ECO_PICTURE_FILE=doc/images/$(PICTURE_NAME)_region_before.png \
	  openroad -no_init -gui -exit flow/warbler_rru/eco_picture.tcl > $(ECO_PICTURE_DIR)/before.log 2>&1
	grep "ECO picture" $(ECO_PICTURE_DIR)/after.log
	test -s doc/images/$(PICTURE_NAME)_region_after.png -a -s doc/images/$(PICTURE_NAME)_region_before.png
