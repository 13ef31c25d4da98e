# Hand-off views of both revisions and levels
#
# make handoff writes into build/handoff/REVISION/LEVEL: GDS, LEF, Liberty
# and SPEF for each corner, the synthesized netlist, the final netlist with
# and without power pins, the SDC of each mode and SHA256SUMS. It builds
# nothing else: a level that is not routed, or whose sign-off run is missing
# or was made on another layout, fails its part.

HANDOFF := $(ROOT)/build/handoff
HANDOFF_CORES ?= 2

# Revision 1 takes the hand-off databases of the Makefile, revision 2 those
# of flow/rev2.mk, and both the netlist that revision 1 synthesized.
handoff_config.rev1.mce_slice := mce_slice
handoff_config.rev1.mce_top := mce_top
handoff_config.rev2.mce_slice := mce_slice_rev2
handoff_config.rev2.mce_top := mce_top_rev2
handoff_db.rev1.mce_slice := $(SLICE_HANDOFF)
handoff_db.rev1.mce_top := $(TOP_HANDOFF)
handoff_db.rev2.mce_slice := $(REV2_SLICE_HANDOFF)
handoff_db.rev2.mce_top := $(REV2_TOP_HANDOFF)
handoff_slice_views.rev1 := $(SLICE_VIEWS)
handoff_slice_views.rev2 := $(REV2_SLICE_VIEWS)
handoff_signoff.rev1.mce_slice := build/signoff/mce_slice
handoff_signoff.rev1.mce_top := build/signoff/mce_top
handoff_signoff.rev2.mce_slice := build/signoff/mce_slice_rev2
handoff_signoff.rev2.mce_top := build/signoff/mce_top_rev2

# One session of a level's flow environment. The top's typical Liberty needs
# the slice's typical view, which revision 1's top configuration leaves out.
handoff_orfs = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(ROOT)/flow/$(handoff_config.$(1).$(2))/config.mk \
	WORK_HOME=$(HANDOFF)/work/$(1)/$(2) \
	NUM_CORES=$(HANDOFF_CORES) \
	$(if $(filter mce_top,$(2)),TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(handoff_slice_views.$(1))/mce_slice_typical.lib')

# $(1) revision, $(2) level
define handoff_level
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2):
	rm -rf $(HANDOFF)/$(1)/$(2) $(HANDOFF)/work/$(1)/$(2)
	mkdir -p $(HANDOFF)/$(1)/$(2)
	for file in $(handoff_db.$(1).$(2))/6_final.odb $(handoff_db.$(1).$(2))/6_final.gds \
	    $(handoff_db.$(1).$(2))/6_final.v $(handoff_db.$(1).$(2))/6_final.spef \
	    $(call results,$(2))/1_2_yosys.v $(handoff_signoff.$(1).$(2))/report.json \
	    $(foreach corner,SS TT FF,$(handoff_signoff.$(1).$(2))/parasitics/$(corner).spef); do \
	  test -s $$$$file || { echo "handoff: $$$$file is missing"; exit 1; }; \
	done
	python3 -c 'import hashlib, json, sys; \
	  recorded = json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]); \
	  built = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	  sys.exit(None if recorded == built else "handoff: the sign-off run in " + sys.argv[1] + " was not made on " + sys.argv[2])' \
	  $(handoff_signoff.$(1).$(2))/report.json $(patsubst $(ROOT)/%,%,$(handoff_db.$(1).$(2)))/6_final.odb
	cp $(handoff_db.$(1).$(2))/6_final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	cp $(call results,$(2))/1_2_yosys.v $(HANDOFF)/$(1)/$(2)/$(2)_synth.v
	cp $(handoff_db.$(1).$(2))/6_final.v $(HANDOFF)/$(1)/$(2)/$(2)_final.v
	cp $(handoff_signoff.$(1).$(2))/parasitics/SS.spef $(HANDOFF)/$(1)/$(2)/$(2)_slow.spef
	cp $(handoff_signoff.$(1).$(2))/parasitics/TT.spef $(HANDOFF)/$(1)/$(2)/$(2)_typical.spef
	cp $(handoff_signoff.$(1).$(2))/parasitics/FF.spef $(HANDOFF)/$(1)/$(2)/$(2)_fast.spef
	for corner in slow typical fast; do \
	  $(call handoff_orfs,$(1),$(2)) CORNERS=$$$$corner ABSTRACT_VIEW=1 \
	    ABSTRACT_DB=$(handoff_db.$(1).$(2))/6_final.odb ABSTRACT_SPEF=$(handoff_db.$(1).$(2))/6_final.spef \
	    VIEW_DIR=$(HANDOFF)/$(1)/$(2) RUN_SCRIPT=$(ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$$$corner run || exit 1; \
	done
	for mode in func shift; do \
	  $(call handoff_orfs,$(1),$(2)) CORNERS=slow HANDOFF_MODE=$$$$mode HANDOFF_DIR=$(HANDOFF)/$(1)/$(2) \
	    HANDOFF_DB=$(handoff_db.$(1).$(2))/6_final.odb HANDOFF_SPEF=$(handoff_db.$(1).$(2))/6_final.spef \
	    HANDOFF_SDC=$(ROOT)/flow/$(2)/constraints/$$$$mode.sdc RUN_SCRIPT=$(ROOT)/flow/handoff.tcl \
	    RUN_LOG_NAME_STEM=handoff_$$$$mode run || exit 1; \
	done
	for file in $(2).gds $(2).lef $(foreach corner,slow typical fast,$(2)_$(corner).lib $(2)_$(corner).spef) \
	    $(2)_synth.v $(2)_final.v $(2)_final_pg.v $(2)_func.sdc $(2)_shift.sdc; do \
	  test -s $(HANDOFF)/$(1)/$(2)/$$$$file || { echo "handoff: $$$$file was not written"; exit 1; }; \
	done
	cd $(HANDOFF)/$(1)/$(2) && sha256sum $(2).* $(2)_* > SHA256SUMS && cat SHA256SUMS
endef

$(foreach revision,rev1 rev2,$(foreach level,mce_slice mce_top,$(eval $(call handoff_level,$(revision),$(level)))))

# Every part runs, and the target fails at the end if any of them failed.
.PHONY: handoff
handoff:
	status=0; \
	for part in rev1-mce_slice rev1-mce_top rev2-mce_slice rev2-mce_top; do \
	  $(MAKE) --no-print-directory handoff-$$part || status=1; \
	done; \
	exit $$status
