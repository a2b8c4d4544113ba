# ===========================================================================
# views.mk  Hand-off views of the slice and the top
# ===========================================================================

HANDOFF      := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift mbist

.PHONY: views top-abstract

# ---------------------------------------------------------------------------
# Top views from the routed top, one corner a session
# ---------------------------------------------------------------------------

# $(call top_view,CORNER,TOP BUILD DIR)
define top_view
$(2)/abstract/stamps/$(1).hash: FORCE | $(2)/final.odb $(SLICE_VIEWS)/vxu_slice_$(1).lib
	@$$(call stamp,$$@,flow/vxu_top/abstract.tcl flow/scripts/view_checks.tcl $(COMMON_TCL) \
	  flow/vxu_top/settings.tcl constraints/vxu_top.sdc $(2)/final.odb $(2)/final.spef \
	  $(SLICE_VIEWS)/vxu_slice_$(1).lib,$(1))

$(2)/abstract/vxu_top_$(1).lib: $(2)/abstract/stamps/$(1).hash
	mkdir -p $(2)/logs
	ABSTRACT_CORNER=$(1) FLOW_LEVEL=vxu_top FLOW_BUILD=$(2) \
	  $$(OPENROAD) -no_init -threads $$(NUM_CORES) -exit flow/vxu_top/abstract.tcl \
	  > $(2)/logs/abstract_$(1).log 2>&1 || { tail -30 $(2)/logs/abstract_$(1).log; exit 1; }
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view,$(corner),$(TOP))))

# The slow session writes the LEF as well
$(TOP)/abstract/vxu_top.lef: $(TOP)/abstract/vxu_top_SS.lib

top-abstract: $(TOP)/abstract/vxu_top.lef $(VIEW_CORNERS:%=$(TOP)/abstract/vxu_top_%.lib)

# ---------------------------------------------------------------------------
# Hand-off folders
# ---------------------------------------------------------------------------
# Each view is copied when its own content changes. The netlist and SPEF
# have no rule of their own, because the final stage writes them beside
# its database.

# $(call view,FOLDER,LEVEL,SOURCE,RULE THAT WRITES IT,LIST)
define view
$(1)/stamps/$(2)/$(notdir $(3)).hash: FORCE | $(4)
	@$$(call stamp,$$@,$(3),)

$(1)/$(2)/$(notdir $(3)): $(1)/stamps/$(2)/$(notdir $(3)).hash
	mkdir -p $$(@D)
	cp $(3) $$@

$(5) += $(1)/$(2)/$(notdir $(3))
endef

# The mode files source the flow SDC from their own folder, so it travels
# with them
SLICE_HANDOFF := $(SLICE)/final.gds $(SLICE_VIEWS)/vxu_slice.lef \
                 $(VIEW_CORNERS:%=$(SLICE_VIEWS)/vxu_slice_%.lib) \
                 constraints/vxu_slice.sdc $(VIEW_MODES:%=constraints/vxu_slice.%.sdc)
top_handoff    = $(1)/final.gds $(1)/abstract/vxu_top.lef \
                 $(VIEW_CORNERS:%=$(1)/abstract/vxu_top_%.lib) \
                 constraints/vxu_top.sdc $(VIEW_MODES:%=constraints/vxu_top.%.sdc)

# $(call release_views,FOLDER,TOP BUILD DIR,LIST)
define release_views
$(foreach file,$(SLICE_HANDOFF),$(eval $(call view,$(1),vxu_slice,$(file),$(file),$(3))))
$(foreach file,final.v final.spef,$(eval $(call view,$(1),vxu_slice,$(SLICE)/$(file),$(SLICE)/final.odb,$(3))))
$(foreach file,$(call top_handoff,$(2)),$(eval $(call view,$(1),vxu_top,$(file),$(file),$(3))))
$(foreach file,final.v final.spef,$(eval $(call view,$(1),vxu_top,$(2)/$(file),$(2)/final.odb,$(3))))
endef

$(eval $(call release_views,$(HANDOFF),$(TOP),HANDOFF_FILES))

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
