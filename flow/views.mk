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

TOP_ABSTRACT_INPUTS := flow/vxu_top/abstract.tcl $(COMMON_TCL) flow/vxu_top/settings.tcl \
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
