# Compounding engine: implementation flow

FLOW_HOME ?= /opt/orfs/flow
ROOT := $(abspath .)
FLOW_BUILD := $(ROOT)/build/flow
NUM_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 is the only flop with Q, and it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# Layout pictures for the run records, reduced to a small PNG
picture = mkdir -p $(FLOW_BUILD)/images && \
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(call results,$(1))/$(2) IMAGE_PNG=$(FLOW_BUILD)/images/$(notdir $(3)) \
	  openroad -exit -no_init $(ROOT)/flow/scripts/save_image.tcl && \
	convert $(FLOW_BUILD)/images/$(notdir $(3)) -resize 640x -colors 16 $(3)

.PHONY: all slice top synth floorplan place signoff clean
all: place
synth: slice-synth top-synth
floorplan: slice-floorplan top-floorplan
place: slice-place top-place

# Slice
.PHONY: slice-synth slice-floorplan slice-place slice-abstract slice-check slice-image slice-early
slice: slice-place
slice-synth:
	$(call orfs,mce_slice) synth
slice-floorplan:
	$(call orfs,mce_slice) floorplan
slice-place:
	$(call orfs,mce_slice) place

# The slice is routed (variant base), repaired on its extracted parasitics
# and routed again (variant eco). The ECO's database, GDS and views are the
# slice's hand-off.
SLICE_VIEWS := $(FLOW_BUILD)/mce_slice/views
SLICE_FINAL := $(call results,mce_slice)/6_final.odb
SLICE_ECO := $(FLOW_BUILD)/mce_slice/results/asap7/mce_slice/eco
$(SLICE_FINAL):
	$(call orfs,mce_slice) finish

# Timing ECO: repair on the routed database with the extracted parasitics of
# both corners, then the flow's routing and finishing steps on the repaired
# placement, without their own repair.
.PHONY: slice-eco slice-abstract
slice-eco: $(SLICE_ECO)/6_final.odb
$(SLICE_ECO)/6_final.odb: $(SLICE_FINAL) flow/scripts/eco.tcl
	mkdir -p $(SLICE_ECO) $(FLOW_BUILD)/mce_slice/objects/asap7/mce_slice/eco
	cp -r $(FLOW_BUILD)/mce_slice/objects/asap7/mce_slice/base/. $(FLOW_BUILD)/mce_slice/objects/asap7/mce_slice/eco/
	$(call orfs,mce_slice) FLOW_VARIANT=eco ECO_DB=$(SLICE_FINAL) \
	  ECO_SPEF=$(call results,mce_slice)/6_final.spef \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=4_9_eco run
	$(call orfs,mce_slice) FLOW_VARIANT=eco POST_GLOBAL_ROUTE_TCL= do-route do-finish do-gds

# Threshold swaps on the slice's routed database (eco_vt.tcl, variant
# eco_vt), as on the top: no wire changes, the flow's finishing steps write
# the database and GDS again. They start from the routed base; with
# SLICE_ECO_VT_FROM=eco they start from the timing ECO's database.
SLICE_ECO_VT := $(FLOW_BUILD)/mce_slice/results/asap7/mce_slice/eco_vt
SLICE_ECO_VT_FROM ?= base
SLICE_ECO_VT_START := $(FLOW_BUILD)/mce_slice/results/asap7/mce_slice/$(SLICE_ECO_VT_FROM)
# The slice's hand-off is the incremental timing ECO below (variant eco_fix):
# its views, sign-off, targets and scan simulation read it.
SLICE_HANDOFF = $(SLICE_ECO_SKEW)
SLICE_ECO_VT_ARGS = ECO_VT_ROUNDS=4 ECO_VT_HOLD_ROUNDS=4 ECO_VT_SLVT_CAP=30 ECO_VT_SETUP_MARGIN=5
.PHONY: slice-eco-vt
slice-eco-vt: $(SLICE_ECO_VT)/6_final.odb
$(SLICE_ECO_VT)/6_final.odb: $(SLICE_ECO_VT_START)/6_final.odb flow/scripts/eco_vt.tcl
	rm -rf $(SLICE_ECO_VT) $(FLOW_BUILD)/mce_slice/objects/asap7/mce_slice/eco_vt \
	  $(FLOW_BUILD)/mce_slice/logs/asap7/mce_slice/eco_vt
	mkdir -p $(SLICE_ECO_VT) $(FLOW_BUILD)/mce_slice/objects/asap7/mce_slice/eco_vt
	cp -r $(FLOW_BUILD)/mce_slice/objects/asap7/mce_slice/$(SLICE_ECO_VT_FROM)/. $(FLOW_BUILD)/mce_slice/objects/asap7/mce_slice/eco_vt/
	cp $(SLICE_ECO_VT_START)/*.sdc $(SLICE_ECO_VT)/
	$(call orfs,mce_slice) FLOW_VARIANT=eco_vt NUM_CORES=2 ECO_DB=$(SLICE_ECO_VT_START)/6_final.odb \
	  ECO_SPEF=$(SLICE_ECO_VT_START)/6_final.spef $(SLICE_ECO_VT_ARGS) \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_9_eco_vt run
	$(call orfs,mce_slice) FLOW_VARIANT=eco_vt NUM_CORES=2 do-finish do-gds

# Timing ECO on the threshold-swapped slice in the router's incremental mode
# (eco_routed.tcl with ECO_REROUTE=changed, variant eco_fix), as on the top:
# slew, setup and hold repair on the extracted parasitics, then only the
# nets whose pins changed are routed again from the global routes kept on
# the database. The full reroute of the slice's timing ECO (variant eco)
# took setup from -25.8 to -54.5 ps.
SLICE_ECO_FIX := $(FLOW_BUILD)/mce_slice/results/asap7/mce_slice/eco_fix
SLICE_ECO_FIX_ARGS = ECO_REROUTE=changed ECO_ITERATIONS=100 ECO_HOLD_MARGIN=5 \
	ECO_HOLD_BUFFER_PERCENT=5 ECO_HOLD_CELLS="HB1xp67 HB2xp67 HB3xp67 HB4xp67" ECO_HOLD_VT=L \
	ECO_HOLD_CELLS_ONLY=1 ECO_HOLD_PIN_ROUNDS=2 ECO_CONGESTION_ITERATIONS=10 ECO_ROUTE_END_ITERATION=30
.PHONY: slice-eco-fix
slice-eco-fix: $(SLICE_ECO_FIX)/6_final.odb
$(SLICE_ECO_FIX)/6_final.odb: $(SLICE_ECO_VT)/6_final.odb flow/scripts/eco_routed.tcl flow/edge_pins.py \
	  flow/db_guides.py
	rm -rf $(SLICE_ECO_FIX) $(FLOW_BUILD)/mce_slice/objects/asap7/mce_slice/eco_fix \
	  $(FLOW_BUILD)/mce_slice/logs/asap7/mce_slice/eco_fix
	mkdir -p $(SLICE_ECO_FIX) $(FLOW_BUILD)/mce_slice/objects/asap7/mce_slice/eco_fix
	cp -r $(FLOW_BUILD)/mce_slice/objects/asap7/mce_slice/eco_vt/. $(FLOW_BUILD)/mce_slice/objects/asap7/mce_slice/eco_fix/
	cp $(SLICE_ECO_VT)/*.sdc $(SLICE_ECO_FIX)/
	openroad -exit -no_init -python $(ROOT)/flow/edge_pins.py $(SLICE_ECO_VT)/6_final.odb \
	  $(SLICE_ECO_FIX)/edge_nets.txt
	openroad -exit -no_init -python $(ROOT)/flow/db_guides.py $(SLICE_ECO_VT)/6_final.odb \
	  $(SLICE_ECO_FIX)/route_kept.guide
	$(call orfs,mce_slice) FLOW_VARIANT=eco_fix ECO_DB=$(SLICE_ECO_VT)/6_final.odb \
	  ECO_SPEF=$(SLICE_ECO_VT)/6_final.spef ECO_GUIDES=$(SLICE_ECO_FIX)/route_kept.guide \
	  ECO_REROUTE_NETS=$(SLICE_ECO_FIX)/edge_nets.txt $(SLICE_ECO_FIX_ARGS) \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/eco_routed.tcl RUN_LOG_NAME_STEM=4_9_eco run
	$(call orfs,mce_slice) FLOW_VARIANT=eco_fix \
	  do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Useful skew and slew sizing on the incremental ECO's database (variant
# eco_skew): the registers that flow/mce_slice/late_clocks.tsv lists are
# clocked later through delay cells (clock_late.tcl), the drivers of pins
# over their slew limit are sized up or, for registers, buffered
# (slew_size.tcl), then hold repair and the incremental route as in
# eco_fix.
SLICE_ECO_SKEW := $(FLOW_BUILD)/mce_slice/results/asap7/mce_slice/eco_skew
.PHONY: slice-eco-skew
slice-eco-skew: $(SLICE_ECO_SKEW)/6_final.odb
$(SLICE_ECO_SKEW)/6_final.odb: $(SLICE_ECO_FIX)/6_final.odb flow/scripts/eco_routed.tcl \
	  flow/scripts/clock_late.tcl flow/scripts/slew_size.tcl flow/mce_slice/late_clocks.tsv \
	  flow/edge_pins.py flow/db_guides.py
	rm -rf $(SLICE_ECO_SKEW) $(FLOW_BUILD)/mce_slice/objects/asap7/mce_slice/eco_skew \
	  $(FLOW_BUILD)/mce_slice/logs/asap7/mce_slice/eco_skew
	mkdir -p $(SLICE_ECO_SKEW) $(FLOW_BUILD)/mce_slice/objects/asap7/mce_slice/eco_skew
	cp -r $(FLOW_BUILD)/mce_slice/objects/asap7/mce_slice/eco_fix/. $(FLOW_BUILD)/mce_slice/objects/asap7/mce_slice/eco_skew/
	cp $(SLICE_ECO_FIX)/*.sdc $(SLICE_ECO_SKEW)/
	openroad -exit -no_init -python $(ROOT)/flow/edge_pins.py $(SLICE_ECO_FIX)/6_final.odb \
	  $(SLICE_ECO_SKEW)/edge_nets.txt
	openroad -exit -no_init -python $(ROOT)/flow/db_guides.py $(SLICE_ECO_FIX)/6_final.odb \
	  $(SLICE_ECO_SKEW)/route_kept.guide
	$(call orfs,mce_slice) FLOW_VARIANT=eco_skew ECO_DB=$(SLICE_ECO_FIX)/6_final.odb \
	  ECO_SPEF=$(SLICE_ECO_FIX)/6_final.spef ECO_GUIDES=$(SLICE_ECO_SKEW)/route_kept.guide \
	  ECO_REROUTE_NETS=$(SLICE_ECO_SKEW)/edge_nets.txt ECO_LATE_CLOCKS=$(ROOT)/flow/mce_slice/late_clocks.tsv ECO_SLEW_SIZE=4 ECO_SLEW_SIZE_LIMIT=280 \
	  $(SLICE_ECO_FIX_ARGS) RUN_SCRIPT=$(ROOT)/flow/scripts/eco_routed.tcl RUN_LOG_NAME_STEM=4_9_eco run
	$(call orfs,mce_slice) FLOW_VARIANT=eco_skew \
	  do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Views of the slice for the top: one session a corner, with the extracted
# parasitics and without drivers.
slice-abstract: $(SLICE_VIEWS)/mce_slice.lef
$(SLICE_VIEWS)/mce_slice.lef: $(SLICE_HANDOFF)/6_final.odb flow/scripts/abstract.tcl
	mkdir -p $(SLICE_VIEWS)
	for corner in slow typical fast; do \
	  $(call orfs,mce_slice) CORNERS=$$corner ABSTRACT_VIEW=1 ABSTRACT_DB=$< \
	    ABSTRACT_SPEF=$(SLICE_HANDOFF)/6_final.spef VIEW_DIR=$(SLICE_VIEWS) \
	    RUN_SCRIPT=$(ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

# Views of the globally routed slice, so that the top's tree can start while
# the slice is in detailed routing. The routed views replace them.
slice-abstract-early: $(call results,mce_slice)/5_1_grt.odb
	mkdir -p $(SLICE_VIEWS)
	for corner in slow typical fast; do \
	  $(call orfs,mce_slice) CORNERS=$$corner ABSTRACT_VIEW=1 ABSTRACT_DB=$< \
	    ABSTRACT_GLOBAL_ROUTE=1 VIEW_DIR=$(SLICE_VIEWS) \
	    RUN_SCRIPT=$(ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

slice-check:
	openroad -exit -no_init -python $(ROOT)/flow/check_floorplan.py mce_slice \
	  $(call results,mce_slice)/2_floorplan.odb $(call results,mce_slice)/3_place.odb

slice-image:
	$(call picture,mce_slice,3_place.odb,runs/slice_place.png)

slice-early:
	signoff run signoff/mce_slice.toml --early $(call results,mce_slice)/3_place.odb \
	  --out build/flow/early_slice

# Top
# Its netlist needs only the slice's RTL. From the database on, the slice is
# the placed block's abstract.
.PHONY: top-netlist top-synth top-floorplan top-place top-check top-image top-handoff-image top-early
top: top-place
top-netlist:
	$(call orfs,mce_top) $(call results,mce_top)/1_2_yosys.v
top-synth: slice-abstract
	$(call orfs,mce_top) synth
top-floorplan: top-synth
	$(call orfs,mce_top) floorplan
top-place: top-floorplan
	$(call orfs,mce_top) place

# The top's global routing is a script of its own, because it goes on with
# overflow; detailed routing and fill are the flow's.
.PHONY: top-route
top-route:
	$(call orfs,mce_top) RUN_SCRIPT=$(ROOT)/flow/scripts/global_route_congested.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt run
	$(call orfs,mce_top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECOs on the routed top. The seventh pass's hand-off (variant eco, run
# record top_eco_7) put the committed grid's M8 and M9 on the routed base by
# flow/grid_mesh.py without touching a wire; with the right edge's M5 pair
# in the committed grid that exchange no longer applies (its check stops on
# the changed M5), and the timing ECO below, which routes the whole level
# again on the committed grid, has taken its place.
TOP_FINAL := $(call results,mce_top)/6_final.odb
TOP_GRID := $(FLOW_BUILD)/mce_top/results/asap7/mce_top/grid
$(TOP_FINAL):
	$(MAKE) --no-print-directory top-gds

# Timing ECO on the routed top with its extracted parasitics (eco_routed.tcl,
# variant eco_repair): slew and setup repair, the RVT delay cells and buffers
# ahead of hold misses made LVT (ECO_HOLD_SWAP_VT), hold repair with LVT
# delay cells, and then the whole top routed again from the repaired
# placement, as the fifth pass's ECO did (run record top_eco), on the
# committed grid (flow/grid_mesh.py --whole on the placement, whose signal
# wires are gone: the M9 of 2.0 um and the right edge's M5 pair). On the seventh
# pass the incremental way (ECO_REROUTE=changed: only the nets whose pins
# changed, from the base's global routes) stopped on DRT-1231 in its third
# iteration after the repair, and with the repair left out (the four nets of
# the router's markers alone) left 422 and then about 400 markers in
# iterations of about 15 minutes each (run record top_eco_7).
TOP_ECO_REPAIR := $(FLOW_BUILD)/mce_top/results/asap7/mce_top/eco_repair
TOP_ECO_ROUTE_CORES ?= 11
TOP_ECO_ARGS = ECO_REROUTE=all ECO_ITERATIONS=200 ECO_HOLD_MARGIN=5 \
	ECO_HOLD_BUFFER_PERCENT=15 ECO_HOLD_CELLS="HB1xp67 HB2xp67 HB3xp67 HB4xp67" ECO_HOLD_VT=L \
	ECO_HOLD_SWAP_VT=L ECO_HOLD_CELLS_ONLY=1 ECO_HOLD_PIN_ROUNDS=4
.PHONY: top-eco-repair
top-eco-repair: $(TOP_ECO_REPAIR)/6_final.odb
$(TOP_ECO_REPAIR)/6_final.odb: $(TOP_FINAL) $(TOP_GRID)/2_4_floorplan_pdn.odb flow/grid_mesh.py \
	  flow/scripts/eco_routed.tcl
	rm -rf $(TOP_ECO_REPAIR) $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/eco_repair \
	  $(FLOW_BUILD)/mce_top/logs/asap7/mce_top/eco_repair
	mkdir -p $(TOP_ECO_REPAIR) $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/eco_repair
	cp -r $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/base/. $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/eco_repair/
	cp $(call results,mce_top)/*.sdc $(call results,mce_top)/clock_period.txt $(TOP_ECO_REPAIR)/
	$(call orfs,mce_top) FLOW_VARIANT=eco_repair NUM_CORES=$(TOP_ECO_ROUTE_CORES) ECO_DB=$(TOP_FINAL) \
	  ECO_SPEF=$(call results,mce_top)/6_final.spef \
	  $(TOP_ECO_ARGS) RUN_SCRIPT=$(ROOT)/flow/scripts/eco_routed.tcl RUN_LOG_NAME_STEM=4_9_eco run
	openroad -exit -no_init -python $(ROOT)/flow/grid_mesh.py --whole $(TOP_ECO_REPAIR)/4_cts.odb \
	  $(TOP_GRID)/2_4_floorplan_pdn.odb $(TOP_ECO_REPAIR)/4_cts.odb
	$(call orfs,mce_top) FLOW_VARIANT=eco_repair NUM_CORES=$(TOP_ECO_ROUTE_CORES) MCE_SKIP_ROUTE_REPAIR=1 \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/global_route_congested.tcl RUN_LOG_NAME_STEM=5_1_grt run
	$(call orfs,mce_top) FLOW_VARIANT=eco_repair NUM_CORES=$(TOP_ECO_ROUTE_CORES) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Last violations by threshold swaps on the routed ECO database
# (eco_vt.tcl, variant eco_vt): no wire changes, so the flow's finishing
# steps write the database and GDS again from the swapped cells. A trial on
# the seventh pass's ECO database (variant eco, sign-off -52.1 ps setup)
# read -14.4 ps setup after two setup rounds (848 cells to SLVT, SLVT 19.7
# to 20.6%) and hold -48.1 to -45.9 ps after four hold rounds.
TOP_ECO_VT := $(FLOW_BUILD)/mce_top/results/asap7/mce_top/eco_vt
# The swaps start from the routed base; TOP_ECO_VT_FROM=eco_repair starts
# them from the timing ECO's route.
TOP_ECO_VT_FROM ?= base
TOP_ECO_VT_START := $(FLOW_BUILD)/mce_top/results/asap7/mce_top/$(TOP_ECO_VT_FROM)
TOP_ECO_VT_ARGS = ECO_VT_ROUNDS=4 ECO_VT_HOLD_ROUNDS=4 ECO_VT_SLVT_CAP=30 ECO_VT_SETUP_MARGIN=5
# The top's hand-off: sign-off, targets and the scan simulation read it.
# It is the west strip's extra M6 pairs (variant eco_grid) on the threshold
# swaps (variant eco_swap) on the incremental timing ECO (variant eco_fix),
# which starts from these threshold swaps; all three below.
TOP_HANDOFF = $(TOP_ECO_GRID)
.PHONY: top-eco-vt
top-eco-vt: $(TOP_ECO_VT)/6_final.odb
$(TOP_ECO_VT)/6_final.odb: $(TOP_ECO_VT_START)/6_final.odb flow/scripts/eco_vt.tcl
	rm -rf $(TOP_ECO_VT) $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/eco_vt \
	  $(FLOW_BUILD)/mce_top/logs/asap7/mce_top/eco_vt
	mkdir -p $(TOP_ECO_VT) $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/eco_vt
	cp -r $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/$(TOP_ECO_VT_FROM)/. $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/eco_vt/
	cp $(TOP_ECO_VT_START)/*.sdc $(TOP_ECO_VT_START)/clock_period.txt $(TOP_ECO_VT)/
	$(call orfs,mce_top) FLOW_VARIANT=eco_vt NUM_CORES=4 ECO_DB=$(TOP_ECO_VT_START)/6_final.odb \
	  ECO_SPEF=$(TOP_ECO_VT_START)/6_final.spef $(TOP_ECO_VT_ARGS) \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_9_eco_vt run
	$(call orfs,mce_top) FLOW_VARIANT=eco_vt NUM_CORES=4 do-finish do-gds

# Timing ECO on the threshold-swapped database in the router's incremental
# mode (eco_routed.tcl with ECO_REROUTE=changed, variant eco_fix): setup,
# slew and hold repair on the extracted parasitics, then only the nets whose
# pins changed are routed again, from the global routes that the database
# was routed from (kept on its nets; flow/db_guides.py writes them out), so
# that the clock nets keep their wires. The nets that
# flow/edge_pins.py lists are routed again as well: without them the first
# iteration stopped on DRT-1231 at a pin whose wire meets it in a box
# without its access points, twice at the same pin (run record top_eco_9).
# Slew repair is left out, since it sizes buffers for nets that the timer
# sees without a wire (setup -187.3 ps on the first run), and setup repair
# runs without its buffering and buffer-removal moves: without slew repair
# the first stopped on RSZ-0074 and the second crashed (signal 11 in the
# buffer-removal move's slew estimate), both on the guides' buffer trees.
# Hold is mended only by delay cells at the endpoints' own pins
# (ECO_HOLD_REPAIR=0, ECO_HOLD_PIN_ROUNDS), where each drives a short wire:
# the resizer's hold repair put its cells at the start of the pass-through
# inputs' long wires, and sign-off's setup at SS fell to -241.4 ps (run
# record top_route_9). Two clock edits go first. The core reset synchronizer's second stage is
# hung about one trunk buffer higher (ECO_EARLY_CLOCKS): on the rebuilt
# top's threshold-swapped route it was clocked 50.8 ps after the mean of the
# clk_core port registers at SS, against 45.5 ps (5% of the period). The
# combine unit's smoothing select gets a BUFx12 halfway along its 92 um
# leaf wire (ECO_CLOCK_REPEATERS): its clock pin read a slew of 92.5 ps at
# TT against 60 ps, and its paths out have about 250 ps of setup slack at SS.
TOP_ECO_FIX_VARIANT ?= eco_fix
TOP_ECO_FIX := $(FLOW_BUILD)/mce_top/results/asap7/mce_top/$(TOP_ECO_FIX_VARIANT)
TOP_ECO_FIX_ARGS = ECO_REROUTE=changed ECO_ITERATIONS=50 ECO_HOLD_MARGIN=5 \
	ECO_HOLD_BUFFER_PERCENT=5 ECO_HOLD_CELLS="HB1xp67 HB2xp67 HB3xp67 HB4xp67" ECO_HOLD_VT=L \
	ECO_HOLD_CELLS_ONLY=1 ECO_HOLD_REPAIR=0 ECO_HOLD_PIN_ROUNDS=3 ECO_HOLD_PIN_BELOW=3 ECO_CONGESTION_ITERATIONS=10 ECO_ROUTE_END_ITERATION=30 \
	ECO_SLEW_REPAIR=0 ECO_SETUP_ARGS="-skip_buffering -skip_buffer_removal" \
	ECO_EARLY_CLOCKS="u_core_reset.stage_2?_DFF_PN0_ 25" \
	ECO_CLOCK_REPEATERS="u_combine.smooth_q?_DFF_P_ BUFx12_ASAP7_75t_L"
.PHONY: top-eco-fix
top-eco-fix: $(TOP_ECO_FIX)/6_final.odb
$(TOP_ECO_FIX)/6_final.odb: $(TOP_ECO_VT)/6_final.odb flow/scripts/eco_routed.tcl flow/edge_pins.py \
	  flow/db_guides.py flow/scripts/clock_early.tcl flow/scripts/clock_repeat.tcl
	rm -rf $(TOP_ECO_FIX) $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/$(TOP_ECO_FIX_VARIANT) \
	  $(FLOW_BUILD)/mce_top/logs/asap7/mce_top/$(TOP_ECO_FIX_VARIANT)
	mkdir -p $(TOP_ECO_FIX) $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/$(TOP_ECO_FIX_VARIANT)
	cp -r $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/eco_vt/. $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/$(TOP_ECO_FIX_VARIANT)/
	cp $(TOP_ECO_VT)/*.sdc $(TOP_ECO_VT)/clock_period.txt $(TOP_ECO_FIX)/
	openroad -exit -no_init -python $(ROOT)/flow/edge_pins.py $(TOP_ECO_VT)/6_final.odb \
	  $(TOP_ECO_FIX)/edge_nets.txt
	openroad -exit -no_init -python $(ROOT)/flow/db_guides.py $(TOP_ECO_VT)/6_final.odb \
	  $(TOP_ECO_FIX)/route_kept.guide
	$(call orfs,mce_top) FLOW_VARIANT=$(TOP_ECO_FIX_VARIANT) NUM_CORES=$(TOP_ECO_ROUTE_CORES) ECO_DB=$(TOP_ECO_VT)/6_final.odb \
	  ECO_SPEF=$(TOP_ECO_VT)/6_final.spef ECO_GUIDES=$(TOP_ECO_FIX)/route_kept.guide \
	  ECO_REROUTE_NETS=$(TOP_ECO_FIX)/edge_nets.txt $(TOP_ECO_FIX_ARGS) \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/eco_routed.tcl RUN_LOG_NAME_STEM=4_9_eco run
	$(call orfs,mce_top) FLOW_VARIANT=$(TOP_ECO_FIX_VARIANT) NUM_CORES=$(TOP_ECO_ROUTE_CORES) \
	  do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Threshold swaps on the timing ECO's route (eco_vt.tcl, variant eco_swap),
# the top's hand-off. On the ECO's route (run record top_route_9) 15
# pass-through inputs missed setup at SS by up to 41.8 ps behind the delay
# cells that mend their hold, where legalisation had put a cell up to
# 14.7 fF of wire away from its register; the swaps speed the RVT and LVT
# cells of those paths up and take back any that breaks hold.
TOP_ECO_SWAP := $(FLOW_BUILD)/mce_top/results/asap7/mce_top/eco_swap
.PHONY: top-eco-swap
top-eco-swap: $(TOP_ECO_SWAP)/6_final.odb
$(TOP_ECO_SWAP)/6_final.odb: $(TOP_ECO_FIX)/6_final.odb flow/scripts/eco_vt.tcl
	rm -rf $(TOP_ECO_SWAP) $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/eco_swap \
	  $(FLOW_BUILD)/mce_top/logs/asap7/mce_top/eco_swap
	mkdir -p $(TOP_ECO_SWAP) $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/eco_swap
	cp -r $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/$(TOP_ECO_FIX_VARIANT)/. $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/eco_swap/
	cp $(TOP_ECO_FIX)/*.sdc $(TOP_ECO_FIX)/clock_period.txt $(TOP_ECO_SWAP)/
	$(call orfs,mce_top) FLOW_VARIANT=eco_swap NUM_CORES=4 ECO_DB=$(TOP_ECO_FIX)/6_final.odb \
	  ECO_SPEF=$(TOP_ECO_FIX)/6_final.spef $(TOP_ECO_VT_ARGS) \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_9_eco_vt run
	$(call orfs,mce_top) FLOW_VARIANT=eco_swap NUM_CORES=4 do-finish do-gds

# Extra M6 pairs in the west strip on the threshold swaps' route
# (flow/grid_strips.py, variant eco_grid), the top's hand-off. On the
# threshold swaps (run record top_route_9) the static drop on VSS peaked at
# 14.4 mV (2.05%) in the west strip, where the pass-through's input repeaters
# draw their current along the M5 straps to M6 pairs 10.8 um apart; the east
# strip read 7.0 mV. The copies halve that run, and the signal nets that they
# meet are routed again by the incremental route without any cell change
# (eco_routed.tcl with ECO_REPAIR=0).
TOP_ECO_GRID := $(FLOW_BUILD)/mce_top/results/asap7/mce_top/eco_grid
TOP_GRID_STRIPS ?= west
.PHONY: top-eco-grid
top-eco-grid: $(TOP_ECO_GRID)/6_final.odb
$(TOP_ECO_GRID)/6_final.odb: $(TOP_ECO_SWAP)/6_final.odb flow/grid_strips.py flow/scripts/eco_routed.tcl \
	  flow/edge_pins.py flow/db_guides.py
	rm -rf $(TOP_ECO_GRID) $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/eco_grid \
	  $(FLOW_BUILD)/mce_top/logs/asap7/mce_top/eco_grid
	mkdir -p $(TOP_ECO_GRID) $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/eco_grid
	cp -r $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/eco_swap/. $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/eco_grid/
	cp $(TOP_ECO_SWAP)/*.sdc $(TOP_ECO_SWAP)/clock_period.txt $(TOP_ECO_GRID)/
	openroad -exit -no_init -python $(ROOT)/flow/grid_strips.py $(TOP_ECO_SWAP)/6_final.odb \
	  $(TOP_ECO_GRID)/grid.odb $(TOP_ECO_GRID)/grid_nets.txt $(TOP_GRID_STRIPS)
	openroad -exit -no_init -python $(ROOT)/flow/edge_pins.py $(TOP_ECO_GRID)/grid.odb \
	  $(TOP_ECO_GRID)/edge_nets.txt
	cat $(TOP_ECO_GRID)/grid_nets.txt $(TOP_ECO_GRID)/edge_nets.txt > $(TOP_ECO_GRID)/reroute_nets.txt
	openroad -exit -no_init -python $(ROOT)/flow/db_guides.py $(TOP_ECO_SWAP)/6_final.odb \
	  $(TOP_ECO_GRID)/route_kept.guide
	$(call orfs,mce_top) FLOW_VARIANT=eco_grid NUM_CORES=$(TOP_ECO_ROUTE_CORES) ECO_DB=$(TOP_ECO_GRID)/grid.odb \
	  ECO_SPEF=$(TOP_ECO_SWAP)/6_final.spef ECO_GUIDES=$(TOP_ECO_GRID)/route_kept.guide \
	  ECO_REROUTE_NETS=$(TOP_ECO_GRID)/reroute_nets.txt ECO_REPAIR=0 ECO_CONGESTION_ITERATIONS=10 \
	  ECO_ROUTE_END_ITERATION=30 RUN_SCRIPT=$(ROOT)/flow/scripts/eco_routed.tcl RUN_LOG_NAME_STEM=5_9_eco_grid run
	$(call orfs,mce_top) FLOW_VARIANT=eco_grid NUM_CORES=$(TOP_ECO_ROUTE_CORES) \
	  do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# The committed grid on the base's floorplan (variant grid), for the M8 and
# M9 straps that the ECO puts on the routed top (flow/grid_mesh.py) and for
# the bump positions: the seventh pass was routed on M9 straps 6.0 um wide,
# which the kit's deck does not allow.
$(TOP_GRID)/2_4_floorplan_pdn.odb: $(call results,mce_top)/2_3_floorplan_tapcell.odb flow/mce_top/pdn.tcl
	rm -rf $(TOP_GRID) $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/grid $(FLOW_BUILD)/mce_top/logs/asap7/mce_top/grid
	mkdir -p $(TOP_GRID) $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/grid
	cp -r $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/base/. $(FLOW_BUILD)/mce_top/objects/asap7/mce_top/grid/
	cp $(call results,mce_top)/2_3_floorplan_tapcell.odb $(call results,mce_top)/*.sdc \
	  $(call results,mce_top)/clock_period.txt $(TOP_GRID)/
	$(call orfs,mce_top) FLOW_VARIANT=grid do-2_4_floorplan_pdn

# Diagnosis: the share of the clock paths' derate in the top's worst slacks
# (report_clock_derate.tcl), on the final database of TOP_REPORT_DIR
TOP_REPORT_DIR ?= $(call results,mce_top)
.PHONY: top-clock-derate
top-clock-derate:
	$(call orfs,mce_top) NUM_CORES=2 REPORT_DB=$(TOP_REPORT_DIR)/6_final.odb \
	  REPORT_SPEF=$(TOP_REPORT_DIR)/6_final.spef \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/report_clock_derate.tcl RUN_LOG_NAME_STEM=clock_derate run

# Supply feed points of the top for sign-off's IR check, at bump positions
# over the committed grid's M9 straps (variant grid; flow/bumps.py writes the
# power file).
.PHONY: top-bumps
top-bumps: $(TOP_GRID)/2_4_floorplan_pdn.odb
	openroad -exit -no_init -python $(ROOT)/flow/bumps.py \
	  $(TOP_GRID)/2_4_floorplan_pdn.odb signoff/mce_top.power.toml

top-check:
	openroad -exit -no_init -python $(ROOT)/flow/check_floorplan.py mce_top \
	  $(call results,mce_top)/2_floorplan.odb $(call results,mce_top)/3_place.odb

top-image:
	$(call picture,mce_top,3_place.odb,runs/top_place.png)

# Pictures of the top's hand-off for its run record: the whole block, and
# the west strip's grid (M5 to M7 with the supply nets).
top-handoff-image:
	mkdir -p $(FLOW_BUILD)/images
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(TOP_HANDOFF)/6_final.odb IMAGE_PNG=$(FLOW_BUILD)/images/top_route_10.png \
	  openroad -exit -no_init $(ROOT)/flow/scripts/save_image.tcl
	convert $(FLOW_BUILD)/images/top_route_10.png -resize 640x -colors 16 runs/top_route_10.png
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(TOP_HANDOFF)/6_final.odb IMAGE_PNG=$(FLOW_BUILD)/images/top_route_10_strip.png \
	  IMAGE_AREA="0 200 40 260" IMAGE_LAYERS="M5 M6 M7" openroad -exit -no_init $(ROOT)/flow/scripts/save_image.tcl
	convert $(FLOW_BUILD)/images/top_route_10_strip.png -resize 480x -colors 16 runs/top_route_10_strip.png

top-early:
	signoff run signoff/mce_top.toml --early $(call results,mce_top)/3_place.odb \
	  --out build/flow/early_top

# Targets that sign-off does not measure, on each level's final database
TARGETS := $(ROOT)/build/targets
.PHONY: slice-targets top-targets flat-sta
SLICE_TARGETS_DB ?= $(SLICE_HANDOFF)/6_final.odb
slice-targets:
	openroad -exit -no_init -python $(ROOT)/flow/check_targets.py mce_slice \
	  $(call results,mce_slice)/2_floorplan.odb $(SLICE_TARGETS_DB)
TOP_TARGETS_DB ?= $(TOP_HANDOFF)/6_final.odb
top-targets:
	openroad -exit -no_init -python $(ROOT)/flow/check_targets.py mce_top \
	  $(call results,mce_top)/2_floorplan.odb $(TOP_TARGETS_DB)

# Flat timing of the top with its four slices in sta, one session a corner
# and mode. The inputs are sign-off's final netlists and its parasitics of
# each corner (ORFS writes one 6_final.spef, which can be given instead).
# FLAT_NO_SPEF=1 and FLAT_IDEAL_CLOCKS=1 serve development and never pass.
FLAT_OUT ?= $(TARGETS)/flat_sta
FLAT_TOP ?= $(ROOT)/build/signoff/mce_top
FLAT_SLICE ?= $(ROOT)/build/signoff/mce_slice
FLAT_TOP_NETLIST ?= $(FLAT_TOP)/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE)/layout/final.v
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP)/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP)/parasitics/FF.spef
FLAT_SLICE_SPEF_slow ?= $(FLAT_SLICE)/parasitics/SS.spef
FLAT_SLICE_SPEF_fast ?= $(FLAT_SLICE)/parasitics/FF.spef
FLAT_LIBS_slow = WC_NLDM_LIB_FILES
FLAT_LIBS_fast = BC_NLDM_LIB_FILES
platform_list = $(shell $(MAKE) -s -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(ROOT)/flow/mce_top/config.mk WORK_HOME=$(FLOW_BUILD)/mce_top print-$(1) | sed 's/^$(1): //')
flat_session = FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) \
	FLAT_LIBS="$(call platform_list,$(FLAT_LIBS_$(1))) $(call platform_list,ADDITIONAL_LIBS)" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(1)) \
	FLAT_NO_SPEF=$(FLAT_NO_SPEF) FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) \
	FLAT_SDC=$(ROOT)/flow/mce_top/constraints/$(2).sdc FLAT_REPORT=$(FLAT_OUT)/$(2)_$(1).rpt \
	sta -no_init -no_splash -threads $(NUM_CORES) -exit $(ROOT)/flow/flat_sta.tcl
flat-sta:
	rm -rf $(FLAT_OUT)
	status=0; \
	$(foreach corner,slow fast,$(foreach mode,func shift,$(call flat_session,$(corner),$(mode)) || status=1; )) \
	exit $$status

# Any other ORFS target of one level, for example slice-do-3_3_place_gp
slice-%:
	$(call orfs,mce_slice) $*
top-%:
	$(call orfs,mce_top) $*

# Both levels to GDS, then sign-off and our own checks on every level. Every
# check runs, and the target fails at the end if any of them failed.
SIGNOFF_CORES ?= 6
.PHONY: slice-gds top-gds
slice-gds: slice-abstract
top-gds: slice-gds
	$(call orfs,mce_top) cts
	$(MAKE) --no-print-directory top-route
	$(call orfs,mce_top) do-finish do-gds

signoff: top-gds top-eco-grid
	status=0; \
	signoff run signoff/mce_slice.toml -j $(SIGNOFF_CORES) --record || status=1; \
	signoff run signoff/mce_top.toml -j $(SIGNOFF_CORES) --record || status=1; \
	for check in slice-check top-check slice-targets top-targets scan-sim xcheck flat-sta; do \
	  $(MAKE) --no-print-directory $$check \
	    SCAN_SLICE_NETLIST=$(SLICE_HANDOFF)/6_final.odb \
	    SCAN_TOP_NETLIST=$(TOP_HANDOFF)/6_final.odb || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(FLOW_BUILD)/mce_slice $(FLOW_BUILD)/mce_top

# Model, vectors and bench
.PHONY: model model-test sim
model:
	python3 model/gen_cases.py
model-test:
	python3 -m pytest -q -p no:cacheprovider model
sim:
	signoff run signoff/mce_top.toml --only design,bench --out build/sim/mce_top

# Scan shift through every chain, on the latest database of each level unless
# a netlist (.v or .odb) is given, for example
# make scan-sim SCAN_SLICE_NETLIST=path/6_final.odb SCAN_TOP_NETLIST=path/6_final.odb
SCAN_BUILD := $(ROOT)/build/scan
latest_db = $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_route 6_final,$(call results,$(1))/$(stage).odb)))
stitch_log = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base/3_3_place_gp.log
SCAN_SLICE_NETLIST ?= $(call latest_db,mce_slice)
SCAN_TOP_NETLIST ?= $(call latest_db,mce_top)

.PHONY: scan-sim scan-sim-slice scan-sim-top xcheck
scan-sim: scan-sim-slice scan-sim-top
scan-sim-slice:
	FLOW_HOME=$(FLOW_HOME) python3 flow/scan_shift.py mce_slice $(SCAN_SLICE_NETLIST) \
	  --log $(call stitch_log,mce_slice) --out $(SCAN_BUILD)/mce_slice
scan-sim-top:
	FLOW_HOME=$(FLOW_HOME) python3 flow/scan_shift.py mce_top $(SCAN_TOP_NETLIST) \
	  --log $(call stitch_log,mce_top) --slice-netlist $(SCAN_SLICE_NETLIST) \
	  --slice-log $(call stitch_log,mce_slice) --out $(SCAN_BUILD)/mce_top

# Four-state run of the RTL in Icarus: no control output unknown after reset.
# Icarus cannot parse the path delays in the kit's fakeram models, so their
# specify blocks are dropped in a copy.
XCHECK_RTL ?= rtl
XCHECK_BUILD := $(SCAN_BUILD)/xcheck
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog
xcheck:
	mkdir -p $(XCHECK_BUILD)
	for ram in fakeram_256x128 fakeram_256x64; do \
	  sed '/^ *specify/,/^ *endspecify/d' $(KIT_MODELS)/$$ram.v > $(XCHECK_BUILD)/$$ram.v || exit 1; \
	done
	iverilog -g2012 -s xcheck_tb -o $(XCHECK_BUILD)/sim \
	  $(XCHECK_RTL)/mce_pkg.sv $(filter-out %/mce_pkg.sv,$(sort $(wildcard $(XCHECK_RTL)/*.sv))) \
	  tb/xcheck_tb.sv tb/models/fakeram7_64x256.sv $(XCHECK_BUILD)/fakeram_256x128.v $(XCHECK_BUILD)/fakeram_256x64.v \
	  $(KIT_MODELS)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v >$(XCHECK_BUILD)/compile.log 2>&1 \
	  || { cat $(XCHECK_BUILD)/compile.log; exit 1; }
	vvp -n $(XCHECK_BUILD)/sim >$(XCHECK_BUILD)/sim.log 2>&1; status=$$?; cat $(XCHECK_BUILD)/sim.log; \
	  test $$status -eq 0 && grep -qx "XCHECK PASS" $(XCHECK_BUILD)/sim.log

# Continuous integration: function of both levels, the slice through detailed
# placement with its own checks, and the early sign-off of both levels
CI := $(ROOT)/build/ci
ci_orfs = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(CI)/$(1) \
	NUM_CORES=$(2) \
	DONT_USE_CELLS="$(DONT_USE)"
ci_results = $(CI)/$(1)/results/asap7/$(1)/base

.PHONY: ci ci-model ci-function-top ci-function-slice ci-slice-flow ci-top-synth ci-early
ci: ci-model ci-function-top ci-function-slice ci-coverage ci-slice-flow ci-top-synth
	$(MAKE) --no-print-directory ci-early

ci-model: model-test

ci-function-top:
	signoff run signoff/mce_top.toml --only lock,design,bench,mutants --out build/ci/function_top

ci-function-slice:
	signoff run signoff/mce_slice.toml --only lock,design,bench,mutants --out build/ci/function_slice

.PHONY: ci-coverage
ci-coverage:
	signoff run signoff/mce_top.toml --only coverage --out build/ci/coverage_top
	signoff run signoff/mce_slice.toml --only coverage --out build/ci/coverage_slice

ci-slice-flow:
	rm -rf $(CI)/mce_slice
	$(call ci_orfs,mce_slice,6) synth floorplan
	$(call ci_orfs,mce_slice,6) place
	openroad -exit -no_init -python $(ROOT)/flow/check_placed.py $(call ci_results,mce_slice)/3_place.odb
	# The floorplan check's findings must be exactly its listed misses.
	openroad -exit -no_init -python $(ROOT)/flow/check_floorplan.py mce_slice \
	  $(call ci_results,mce_slice)/2_floorplan.odb $(call ci_results,mce_slice)/3_place.odb \
	  > $(CI)/mce_slice/check_floorplan.log 2>&1 || true
	cat $(CI)/mce_slice/check_floorplan.log
	python3 flow/listed_misses.py $(CI)/mce_slice/check_floorplan.log flow/mce_slice/floorplan_misses.txt
	for corner in slow typical fast; do \
	  $(call ci_orfs,mce_slice,6) CORNERS=$$corner ABSTRACT_VIEW=1 VIEW_DIR=$(CI)/mce_slice/views \
	    ABSTRACT_DB=$(call ci_results,mce_slice)/3_place.odb \
	    RUN_SCRIPT=$(ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

# The top's database needs the slice's views, so CI stops at its netlist.
ci-top-synth:
	rm -rf $(CI)/mce_top
	$(call ci_orfs,mce_top,3) $(call ci_results,mce_top)/1_2_yosys.v

ci-early:
	signoff run signoff/mce_slice.toml --early $(call ci_results,mce_slice)/3_place.odb --out build/ci/early_slice
	signoff run signoff/mce_top.toml --early $(call ci_results,mce_top)/1_2_yosys.v -D slice=build/ci/mce_slice \
	  --out build/ci/early_top
include flow/rev2.mk flow/handoff.mk
