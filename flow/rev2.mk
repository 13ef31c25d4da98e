# Revision 2: revision 1's synthesized netlists in the reduced outline
#
# Nothing here is synthesized. Each level starts from the netlist that
# revision 1's build holds, so that a new RTL freeze reaches revision 2 by
# building revision 1 first. The stages after the netlist are revision 1's,
# with revision 2's floorplan and pins (flow/mce_slice_rev2, flow/mce_top_rev2).

REV2_FLOW := $(ROOT)/build/rev2/flow
REV2_CORES ?= 2

rev2_orfs = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)_rev2/config.mk \
	WORK_HOME=$(REV2_FLOW)/$(1) \
	NUM_CORES=$(REV2_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"
rev2_results = $(REV2_FLOW)/$(1)/results/asap7/$(1)/$(if $(2),$(2),base)
rev2_objects = $(REV2_FLOW)/$(1)/objects/asap7/$(1)/$(2)
rev2_logs = $(REV2_FLOW)/$(1)/logs/asap7/$(1)/$(2)

# A flow variant of a level starts from another variant's objects.
rev2_variant = rm -rf $(call rev2_results,$(1),$(3)) $(call rev2_objects,$(1),$(3)) $(call rev2_logs,$(1),$(3)) && \
	mkdir -p $(call rev2_results,$(1),$(3)) $(call rev2_objects,$(1),$(3)) && \
	cp -r $(call rev2_objects,$(1),$(2))/. $(call rev2_objects,$(1),$(3))/

REV2_SLICE := $(call rev2_results,mce_slice)
REV2_SLICE_ECO := $(call rev2_results,mce_slice,eco)
REV2_SLICE_ECO_VT := $(call rev2_results,mce_slice,eco_vt)
REV2_SLICE_HANDOFF := $(REV2_SLICE_ECO_VT)
REV2_SLICE_VIEWS := $(REV2_FLOW)/mce_slice/views
REV2_TOP := $(call rev2_results,mce_top)
REV2_TOP_GRID := $(call rev2_results,mce_top,grid)
REV2_TOP_ECO_REPAIR := $(call rev2_results,mce_top,eco_repair)
REV2_TOP_ECO_VT := $(call rev2_results,mce_top,eco_vt)
REV2_TOP_HANDOFF := $(REV2_TOP_ECO_VT)

.PHONY: rev2-slice-floorplan rev2-slice-place rev2-slice-gds rev2-slice-views-placed
.PHONY: rev2-top-floorplan rev2-top-place rev2-top-gds rev2-pins rev2-signoff

# Slice
# The frozen netlist is revision 1's database after synthesis, which holds
# only kit cells and memories, so it is taken as it is.
$(REV2_SLICE)/1_synth.odb: $(call results,mce_slice)/1_synth.odb $(call results,mce_slice)/1_synth.sdc
	rm -rf $(REV2_FLOW)/mce_slice
	mkdir -p $(REV2_SLICE)
	cp $(call results,mce_slice)/1_synth.odb $(call results,mce_slice)/1_synth.sdc $(REV2_SLICE)/

rev2-slice-floorplan: $(REV2_SLICE)/2_floorplan.odb
$(REV2_SLICE)/2_floorplan.odb: $(REV2_SLICE)/1_synth.odb flow/mce_slice_rev2/config.mk flow/mce_slice_rev2/pins.tcl \
	  flow/mce_slice/config.mk flow/mce_slice/macros.tcl flow/mce_slice/pdn.tcl
	$(call rev2_orfs,mce_slice) do-floorplan

rev2-slice-place: $(REV2_SLICE)/3_place.odb
$(REV2_SLICE)/3_place.odb: $(REV2_SLICE)/2_floorplan.odb
	$(call rev2_orfs,mce_slice) do-place

$(REV2_SLICE)/6_final.odb: $(REV2_SLICE)/3_place.odb
	$(call rev2_orfs,mce_slice) do-cts
	$(call rev2_orfs,mce_slice) do-route do-finish do-gds

# Timing ECO on the routed slice, then threshold swaps, as in revision 1
$(REV2_SLICE_ECO)/6_final.odb: $(REV2_SLICE)/6_final.odb flow/scripts/eco.tcl
	$(call rev2_variant,mce_slice,base,eco)
	$(call rev2_orfs,mce_slice) FLOW_VARIANT=eco ECO_DB=$(REV2_SLICE)/6_final.odb \
	  ECO_SPEF=$(REV2_SLICE)/6_final.spef \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=4_9_eco run
	$(call rev2_orfs,mce_slice) FLOW_VARIANT=eco POST_GLOBAL_ROUTE_TCL= do-route do-finish do-gds

$(REV2_SLICE_ECO_VT)/6_final.odb: $(REV2_SLICE_ECO)/6_final.odb flow/scripts/eco_vt.tcl
	$(call rev2_variant,mce_slice,eco,eco_vt)
	cp $(REV2_SLICE_ECO)/*.sdc $(REV2_SLICE_ECO_VT)/
	$(call rev2_orfs,mce_slice) FLOW_VARIANT=eco_vt ECO_DB=$(REV2_SLICE_ECO)/6_final.odb \
	  ECO_SPEF=$(REV2_SLICE_ECO)/6_final.spef $(SLICE_ECO_VT_ARGS) \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_9_eco_vt run
	$(call rev2_orfs,mce_slice) FLOW_VARIANT=eco_vt do-finish do-gds

# Views of the slice for revision 2's top, one corner a session
rev2_slice_views = mkdir -p $(REV2_SLICE_VIEWS) && \
	for corner in slow typical fast; do \
	  $(call rev2_orfs,mce_slice) CORNERS=$$corner ABSTRACT_VIEW=1 ABSTRACT_DB=$(1) $(2) \
	    VIEW_DIR=$(REV2_SLICE_VIEWS) RUN_SCRIPT=$(ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

# The rule makes a stamp beside the views, so that the top's netlist can
# follow the views by their date without building the routed slice.
rev2-slice-gds: $(REV2_SLICE_VIEWS)/routed
$(REV2_SLICE_VIEWS)/routed: $(REV2_SLICE_HANDOFF)/6_final.odb flow/scripts/abstract.tcl
	rm -f $@
	$(call rev2_slice_views,$<,ABSTRACT_SPEF=$(REV2_SLICE_HANDOFF)/6_final.spef)
	touch $@

# Views of the placed slice, so that the top's floorplan can start before the
# slice is routed. The routed views replace them.
rev2-slice-views-placed: $(REV2_SLICE)/3_place.odb
	rm -f $(REV2_SLICE_VIEWS)/routed
	$(call rev2_slice_views,$<,)

# Top
# Revision 1's netlist after synthesis is read again with revision 2's slice
# views, because revision 1's database holds the taller slice's abstract.
# The views are those that stand in the slice's build, routed or placed.
$(REV2_TOP)/1_synth.odb: $(call results,mce_top)/1_2_yosys.v $(call results,mce_top)/1_2_yosys.sdc \
	  $(wildcard $(REV2_SLICE_VIEWS)/mce_slice.lef)
	test -s $(REV2_SLICE_VIEWS)/mce_slice.lef || { echo "no revision 2 slice views: make rev2-slice-gds"; exit 1; }
	rm -rf $(REV2_FLOW)/mce_top
	mkdir -p $(REV2_TOP)
	cp $(call results,mce_top)/1_2_yosys.v $(call results,mce_top)/1_2_yosys.sdc $(REV2_TOP)/
	$(call rev2_orfs,mce_top) do-1_synth

rev2-top-floorplan: $(REV2_TOP)/2_floorplan.odb
$(REV2_TOP)/2_floorplan.odb: $(REV2_TOP)/1_synth.odb flow/mce_top_rev2/config.mk flow/mce_top_rev2/pins.tcl \
	  flow/mce_top_rev2/macros.tcl flow/mce_top/config.mk flow/mce_top/pdn.tcl
	$(call rev2_orfs,mce_top) do-floorplan

rev2-top-place: $(REV2_TOP)/3_place.odb
$(REV2_TOP)/3_place.odb: $(REV2_TOP)/2_floorplan.odb
	$(call rev2_orfs,mce_top) do-place

# Global routing goes on with overflow, as in revision 1.
REV2_ROUTE_CORES ?= $(REV2_CORES)
$(REV2_TOP)/6_final.odb: $(REV2_TOP)/3_place.odb
	$(call rev2_orfs,mce_top) do-cts
	$(call rev2_orfs,mce_top) NUM_CORES=$(REV2_ROUTE_CORES) RUN_SCRIPT=$(ROOT)/flow/scripts/global_route_congested.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt run
	$(call rev2_orfs,mce_top) NUM_CORES=$(REV2_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call rev2_orfs,mce_top) do-finish do-gds

# The grid alone on the floorplan (variant grid): its M8 and M9 go onto the
# repaired top, and the bumps land on its M9.
$(REV2_TOP_GRID)/2_4_floorplan_pdn.odb: $(REV2_TOP)/2_floorplan.odb flow/mce_top/pdn.tcl
	$(call rev2_variant,mce_top,base,grid)
	cp $(REV2_TOP)/2_3_floorplan_tapcell.odb $(REV2_TOP)/*.sdc $(REV2_TOP_GRID)/
	$(call rev2_orfs,mce_top) FLOW_VARIANT=grid do-2_4_floorplan_pdn

.PHONY: rev2-top-bumps
rev2-top-bumps: $(REV2_TOP_GRID)/2_4_floorplan_pdn.odb
	openroad -exit -no_init -python $(ROOT)/flow/bumps.py $< signoff/mce_top_rev2.power.toml

# Timing ECO on the routed top, the committed grid put back, the whole top
# routed again, then threshold swaps: revision 1's make top-eco-repair and
# top-eco-vt with revision 2's paths.
$(REV2_TOP_ECO_REPAIR)/6_final.odb: $(REV2_TOP)/6_final.odb $(REV2_TOP_GRID)/2_4_floorplan_pdn.odb \
	  flow/grid_mesh.py flow/scripts/eco_routed.tcl
	$(call rev2_variant,mce_top,base,eco_repair)
	cp $(REV2_TOP)/*.sdc $(REV2_TOP_ECO_REPAIR)/
	$(call rev2_orfs,mce_top) FLOW_VARIANT=eco_repair NUM_CORES=$(REV2_ROUTE_CORES) ECO_DB=$(REV2_TOP)/6_final.odb \
	  ECO_SPEF=$(REV2_TOP)/6_final.spef $(TOP_ECO_ARGS) \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/eco_routed.tcl RUN_LOG_NAME_STEM=4_9_eco run
	openroad -exit -no_init -python $(ROOT)/flow/grid_mesh.py --whole $(REV2_TOP_ECO_REPAIR)/4_cts.odb \
	  $(REV2_TOP_GRID)/2_4_floorplan_pdn.odb $(REV2_TOP_ECO_REPAIR)/4_cts.odb
	$(call rev2_orfs,mce_top) FLOW_VARIANT=eco_repair NUM_CORES=$(REV2_ROUTE_CORES) MCE_SKIP_ROUTE_REPAIR=1 \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/global_route_congested.tcl RUN_LOG_NAME_STEM=5_1_grt run
	$(call rev2_orfs,mce_top) FLOW_VARIANT=eco_repair NUM_CORES=$(REV2_ROUTE_CORES) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

$(REV2_TOP_ECO_VT)/6_final.odb: $(REV2_TOP_ECO_REPAIR)/6_final.odb flow/scripts/eco_vt.tcl
	$(call rev2_variant,mce_top,eco_repair,eco_vt)
	cp $(REV2_TOP_ECO_REPAIR)/*.sdc $(REV2_TOP_ECO_VT)/
	$(call rev2_orfs,mce_top) FLOW_VARIANT=eco_vt ECO_DB=$(REV2_TOP_ECO_REPAIR)/6_final.odb \
	  ECO_SPEF=$(REV2_TOP_ECO_REPAIR)/6_final.spef $(TOP_ECO_VT_ARGS) \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_9_eco_vt run
	$(call rev2_orfs,mce_top) FLOW_VARIANT=eco_vt do-finish do-gds

# The routed slice's views first, as in revision 1's make top-gds
rev2-top-gds:
	$(MAKE) --no-print-directory rev2-slice-gds
	$(MAKE) --no-print-directory $(REV2_TOP_HANDOFF)/6_final.odb

# Pins of both levels against revision 1's placed levels
rev2_pins = openroad -exit -no_init -python $(ROOT)/flow/check_pins.py $(call results,$(1))/3_place.odb $(2) $(3)
rev2-pins:
	status=0; \
	$(call rev2_pins,mce_slice,$(REV2_SLICE_HANDOFF)/6_final.odb,--from-south) || status=1; \
	$(call rev2_pins,mce_top,$(REV2_TOP_HANDOFF)/6_final.odb,) || status=1; \
	exit $$status

# Sign-off of both levels and our own checks. Every check runs, and the
# target fails at the end if any of them failed.
REV2_CHECKS := $(ROOT)/build/rev2/checks
rev2-signoff: rev2-top-gds
	status=0; \
	signoff run signoff/mce_slice_rev2.toml -j $(SIGNOFF_CORES) --record || status=1; \
	signoff run signoff/mce_top_rev2.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory rev2-pins || status=1; \
	FLOW_HOME=$(FLOW_HOME) python3 flow/scan_shift.py mce_slice $(REV2_SLICE_HANDOFF)/6_final.odb \
	  --log $(call rev2_logs,mce_slice,base)/3_3_place_gp.log --out $(REV2_CHECKS)/scan/mce_slice || status=1; \
	FLOW_HOME=$(FLOW_HOME) python3 flow/scan_shift.py mce_top $(REV2_TOP_HANDOFF)/6_final.odb \
	  --log $(call rev2_logs,mce_top,base)/3_3_place_gp.log --slice-netlist $(REV2_SLICE_HANDOFF)/6_final.odb \
	  --slice-log $(call rev2_logs,mce_slice,base)/3_3_place_gp.log --out $(REV2_CHECKS)/scan/mce_top || status=1; \
	$(MAKE) --no-print-directory flat-sta FLAT_OUT=$(REV2_CHECKS)/flat_sta \
	  FLAT_TOP=$(ROOT)/build/signoff/mce_top_rev2 FLAT_SLICE=$(ROOT)/build/signoff/mce_slice_rev2 || status=1; \
	exit $$status

# Early sign-off of the placed revision 2 slice
.PHONY: rev2-slice-early
rev2-slice-early: $(REV2_SLICE)/3_place.odb
	signoff run signoff/mce_slice_rev2.toml --early $< --out build/rev2/early_slice
