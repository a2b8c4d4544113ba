# ===========================================================================
# views.mk  Hand-off views of the slice and the top
# ===========================================================================

HANDOFF      := $(BUILD)/views
TOP_ABSTRACT := $(TOP)/abstract
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift mbist

.PHONY: views top-abstract

# ---------------------------------------------------------------------------
# Top views from the routed top, one corner a session
# ---------------------------------------------------------------------------

TOP_ABSTRACT_INPUTS := flow/vxu_top/abstract.tcl flow/scripts/view_checks.tcl $(COMMON_TCL) flow/vxu_top/settings.tcl \
                       constraints/vxu_top.sdc $(TOP)/final.odb $(TOP)/final.spef

define top_view
$(TOP_ABSTRACT)/stamps/$(1).hash: FORCE | $(TOP)/final.odb $(SLICE_VIEWS)/vxu_slice_$(1).lib
	@$$(call stamp,$$@,$(TOP_ABSTRACT_INPUTS) $(SLICE_VIEWS)/vxu_slice_$(1).lib,$(1))

$(TOP_ABSTRACT)/vxu_top_$(1).lib: $(TOP_ABSTRACT)/stamps/$(1).hash
	mkdir -p $(TOP)/logs
	ABSTRACT_CORNER=$(1) FLOW_LEVEL=vxu_top FLOW_BUILD=$(TOP) \
	  $$(OPENROAD) -no_init -threads $$(NUM_CORES) -exit flow/vxu_top/abstract.tcl \
	  > $(TOP)/logs/abstract_$(1).log 2>&1 || { tail -30 $(TOP)/logs/abstract_$(1).log; exit 1; }
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view,$(corner))))

# The slow session writes the LEF as well
$(TOP_ABSTRACT)/vxu_top.lef: $(TOP_ABSTRACT)/vxu_top_SS.lib

top-abstract: $(TOP_ABSTRACT)/vxu_top.lef $(VIEW_CORNERS:%=$(TOP_ABSTRACT)/vxu_top_%.lib)

# ---------------------------------------------------------------------------
# Hand-off folders
# ---------------------------------------------------------------------------
# Each view is copied when its own content changes. The netlist and SPEF
# have no rule of their own, because the final stage writes them beside
# its database.

# $(call view,LEVEL,SOURCE,RULE THAT WRITES IT)
define view
$(HANDOFF)/stamps/$(1)/$(notdir $(2)).hash: FORCE | $(3)
	@$$(call stamp,$$@,$(2),)

$(HANDOFF)/$(1)/$(notdir $(2)): $(HANDOFF)/stamps/$(1)/$(notdir $(2)).hash
	mkdir -p $$(@D)
	cp $(2) $$@

HANDOFF_FILES += $(HANDOFF)/$(1)/$(notdir $(2))
endef

# The mode files source the flow SDC from their own folder, so it travels
# with them
SLICE_HANDOFF := $(SLICE)/final.gds $(SLICE_VIEWS)/vxu_slice.lef \
                 $(VIEW_CORNERS:%=$(SLICE_VIEWS)/vxu_slice_%.lib) \
                 constraints/vxu_slice.sdc $(VIEW_MODES:%=constraints/vxu_slice.%.sdc)
TOP_HANDOFF   := $(TOP)/final.gds $(TOP_ABSTRACT)/vxu_top.lef \
                 $(VIEW_CORNERS:%=$(TOP_ABSTRACT)/vxu_top_%.lib) \
                 constraints/vxu_top.sdc $(VIEW_MODES:%=constraints/vxu_top.%.sdc)

$(foreach file,$(SLICE_HANDOFF),$(eval $(call view,vxu_slice,$(file),$(file))))
$(foreach file,final.v final.spef,$(eval $(call view,vxu_slice,$(SLICE)/$(file),$(SLICE)/final.odb)))
$(foreach file,$(TOP_HANDOFF),$(eval $(call view,vxu_top,$(file),$(file))))
$(foreach file,final.v final.spef,$(eval $(call view,vxu_top,$(TOP)/$(file),$(TOP)/final.odb)))

views: $(HANDOFF_FILES)

# ---------------------------------------------------------------------------
# Floorplan pictures for the documents
# ---------------------------------------------------------------------------
# Drawn afresh on every call from SLICE_DB and TOP_DB, the routed databases
# unless given otherwise.

IMAGES := $(BUILD)/images

.PHONY: images
images: | $(SLICE_DB) $(TOP_DB)
	mkdir -p $(IMAGES) doc/images
	BOXES_DB=$(SLICE_DB) BOXES_CSV=$(IMAGES)/vxu_slice.csv $(OPENROAD) -no_init -threads 2 -exit \
	  flow/scripts/layout_boxes.tcl > $(IMAGES)/vxu_slice_boxes.log 2>&1 || { tail -20 $(IMAGES)/vxu_slice_boxes.log; exit 1; }
	BOXES_DB=$(TOP_DB) BOXES_CSV=$(IMAGES)/vxu_top.csv $(OPENROAD) -no_init -threads 2 -exit \
	  flow/scripts/layout_boxes.tcl > $(IMAGES)/vxu_top_boxes.log 2>&1 || { tail -20 $(IMAGES)/vxu_top_boxes.log; exit 1; }
	$(KLAYOUT) -zz -rd boxes=$(IMAGES)/vxu_slice.csv -rd image=doc/images/vxu_slice_floorplan.png \
	  -rd width=620 -r flow/scripts/layout_image.py
	$(KLAYOUT) -zz -rd boxes=$(IMAGES)/vxu_top.csv -rd slice_boxes=$(IMAGES)/vxu_slice.csv \
	  -rd image=doc/images/vxu_top_floorplan.png -rd width=780 -r flow/scripts/layout_image.py
