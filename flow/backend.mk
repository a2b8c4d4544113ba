# ===========================================================================
# backend.mk  Clock tree, routing, finishing and slice views
# ===========================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT      ?= $(shell command -v klayout)

BACKEND_TCL := flow/scripts/cts.tcl flow/scripts/global_route.tcl \
               flow/scripts/detail_route.tcl flow/scripts/eco.tcl flow/scripts/final.tcl

# ---------------------------------------------------------------------------
# Slice, from placement to its final database
# ---------------------------------------------------------------------------

SLICE_BACKEND := flow/vxu_slice/backend.tcl

$(eval $(call stage,$(SLICE),vxu_slice,4_1_cts,flow/scripts/cts.tcl,3_4_place.odb,$(SLICE_BACKEND)))
$(eval $(call stage,$(SLICE),vxu_slice,5_1_grt,flow/scripts/global_route.tcl,4_1_cts.odb,$(SLICE_BACKEND)))
$(eval $(call stage,$(SLICE),vxu_slice,5_2_route,flow/scripts/detail_route.tcl,5_1_grt.odb,$(SLICE_BACKEND)))
$(eval $(call stage,$(SLICE),vxu_slice,5_3_eco,flow/scripts/eco.tcl,5_2_route.odb,$(SLICE_BACKEND) flow/vxu_slice/eco.tcl))
$(eval $(call stage,$(SLICE),vxu_slice,final,flow/scripts/final.tcl,5_3_eco.odb,$(SLICE_BACKEND)))

# ---------------------------------------------------------------------------
# Slice views from the routed slice, one corner a session
# ---------------------------------------------------------------------------
SLICE_CORNERS := SS TT FF

define slice_view
$(SLICE_VIEWS)/stamps/$(1).hash: FORCE | $(SLICE)/final.odb
	@$$(call stamp,$$@,flow/vxu_slice/abstract.tcl flow/scripts/view_checks.tcl $(COMMON_TCL) flow/vxu_slice/settings.tcl constraints/vxu_slice.sdc $(SLICE)/final.odb $(SLICE)/final.spef,$(1))

$(SLICE_VIEWS)/vxu_slice_$(1).lib: $(SLICE_VIEWS)/stamps/$(1).hash
	mkdir -p $(SLICE)/logs
	ABSTRACT_CORNER=$(1) FLOW_LEVEL=vxu_slice FLOW_BUILD=$(SLICE) \
	  $$(OPENROAD) -no_init -threads $$(NUM_CORES) -exit flow/vxu_slice/abstract.tcl \
	  > $(SLICE)/logs/abstract_$(1).log 2>&1 || { tail -30 $(SLICE)/logs/abstract_$(1).log; exit 1; }
endef

$(foreach corner,$(SLICE_CORNERS),$(eval $(call slice_view,$(corner))))

# ---------------------------------------------------------------------------
# Top, from placement to its final database
# ---------------------------------------------------------------------------

TOP_BACKEND := flow/vxu_top/backend.tcl flow/vxu_top/clock_sinks.tcl flow/vxu_top/gate_clones.tcl $(TOP_VIEWS) \
               $(SLICE_VIEWS)/vxu_slice_FF.lib

$(eval $(call stage,$(TOP),vxu_top,4_1_cts,flow/scripts/cts.tcl,3_4_place.odb,$(TOP_BACKEND)))
$(eval $(call stage,$(TOP),vxu_top,5_1_grt,flow/scripts/global_route.tcl,4_1_cts.odb,$(TOP_BACKEND)))
$(eval $(call stage,$(TOP),vxu_top,5_2_route,flow/scripts/detail_route.tcl,5_1_grt.odb,$(TOP_BACKEND)))
# The ECO stage times the typical corner as well
$(eval $(call stage,$(TOP),vxu_top,5_3_eco,flow/scripts/eco.tcl,5_2_route.odb,$(TOP_BACKEND) \
  $(SLICE_VIEWS)/vxu_slice_TT.lib flow/vxu_top/eco.tcl))
# Threshold swaps for the last setup misses, which need no new routing
$(eval $(call stage,$(TOP),vxu_top,5_4_setup,flow/scripts/setup_eco.tcl,5_3_eco.odb,$(TOP_BACKEND) \
  $(SLICE_VIEWS)/vxu_slice_TT.lib flow/vxu_top/eco.tcl flow/vxu_top/setup_eco.tcl))
$(eval $(call stage,$(TOP),vxu_top,final,flow/scripts/final.tcl,5_4_setup.odb,$(TOP_BACKEND)))

# ---------------------------------------------------------------------------
# GDS through KLayout
# ---------------------------------------------------------------------------
# The layer map is the platform's .lyt. Its LEF paths are written relative
# to the DEF's folder, which is where KLayout looks for them.

CELL_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
             asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef)
CELL_GDS  := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds \
             asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

SLICE_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SLICE_GDS  := $(CELL_GDS)
TOP_LEFS   := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
              $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_VIEWS)/vxu_slice.lef
TOP_GDS    := $(CELL_GDS) $(SLICE)/final_cells.gds

# The slice's own cells, vias among them, renamed for the top's stream
$(SLICE)/stamps/final_cells.hash: FORCE | $(SLICE)/final.gds
	@$(call stamp,$@,flow/scripts/gds_prefix.py $(SLICE)/final.gds $(CELL_GDS),)

$(SLICE)/final_cells.gds: $(SLICE)/stamps/final_cells.hash
	$(KLAYOUT) -zz -rd in_gds=$(SLICE)/final.gds -rd out_gds=$@ -rd prefix=vxu_slice_ \
	  -rd keep="$(CELL_GDS)" -r flow/scripts/gds_prefix.py > $(SLICE)/logs/final_cells.log 2>&1 \
	  || { tail -30 $(SLICE)/logs/final_cells.log; exit 1; }

# $(call gds,BUILD DIR,DESIGN,LEFS,GDS FILES)
define gds
$(1)/stamps/final_gds.hash: FORCE | $(1)/final.odb $(4)
	@$$(call stamp,$$@,$(1)/final.def $(4),$(3))

$(1)/final.gds: $(1)/stamps/final_gds.hash
	$$(PYTHON) $$(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $$(PLATFORM_DIR)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	  --lef-files $(3) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fake.*' $$(KLAYOUT) -zz -rd design_name=$(2) \
	  -rd in_def=$(1)/final.def -rd in_files="$(4)" -rd seal_file="" \
	  -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $$(FLOW_HOME)/util/def2stream.py > $(1)/logs/final_gds.log 2>&1 \
	  || { tail -30 $(1)/logs/final_gds.log; exit 1; }
endef

$(eval $(call gds,$(SLICE),vxu_slice,$(SLICE_LEFS),$(SLICE_GDS)))
$(eval $(call gds,$(TOP),vxu_top,$(TOP_LEFS),$(TOP_GDS)))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: slice-cts slice-route slice-eco slice-final top-cts top-route top-eco top-setup top-final
slice-cts:   $(SLICE)/4_1_cts.odb
slice-route: $(SLICE)/5_2_route.odb
slice-eco:   $(SLICE)/5_3_eco.odb
slice-final: $(SLICE)/final.gds
top-cts:     $(TOP)/4_1_cts.odb
top-route:   $(TOP)/5_2_route.odb
top-eco:     $(TOP)/5_3_eco.odb
top-setup:   $(TOP)/5_4_setup.odb
top-final:   $(TOP)/final.gds

slice: slice-final
top:   top-final
