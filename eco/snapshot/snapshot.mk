# ===========================================================================
# snapshot.mk  Release 1.1: counter snapshot ECO on the routed top
# ===========================================================================

SNAP_SRC     := $(SNAP)/src
SNAP_PATCHES := $(sort $(wildcard eco/snapshot/*.patch))
SNAP_BASE    := rtl models tb model tests/cases doc/specification.rst

.PHONY: snapshot-src snapshot-synth ci-function-snapshot

# ---------------------------------------------------------------------------
# Patched copy of the frozen sources
# ---------------------------------------------------------------------------

$(SNAP)/stamps/src.hash: FORCE
	@$(call stamp,$@,$(SNAP_PATCHES) $(shell find $(SNAP_BASE) -type f | sort),)

$(SNAP_SRC)/applied: $(SNAP)/stamps/src.hash
	rm -rf $(SNAP_SRC)
	mkdir -p $(SNAP_SRC)/doc $(SNAP_SRC)/tests
	cp -r rtl models tb model $(SNAP_SRC)/
	cp -r tests/cases $(SNAP_SRC)/tests/
	cp doc/specification.rst $(SNAP_SRC)/doc/
	for file in $(SNAP_PATCHES); do patch -p1 -s -d $(SNAP_SRC) < $$file || exit 1; done
	touch $@

snapshot-src: $(SNAP_SRC)/applied

# Function checks of the patched RTL and bench, for CI
ci-function-snapshot: $(SNAP_SRC)/applied
	signoff run signoff/vxu_top_snapshot.toml --only lock,design,bench,coverage,mutants -j 3 \
	  --out $(CI)/vxu_top_snapshot

# The patched bench around release 1.0's RTL: the runs that check the
# snapshot and the new ID must fail there (specification, section 21.1)
.PHONY: snapshot-bench-1.0
snapshot-bench-1.0: $(SNAP_SRC)/applied
	VXU_DESIGN=eco/snapshot/design.json $(PYTHON) eco/scripts/bench_on_1_0.py --build $(SNAP)/bench_1_0 \
	  --must-fail registers reset_core reset_reg reset_tap mbist

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL with the top's settings
# ---------------------------------------------------------------------------

# The patch changes files and adds none, so the copy holds the same names
SNAP_RTL := $(addprefix $(SNAP_SRC)/,$(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP))

$(SNAP)/stamps/1_synth.hash: FORCE | $(SNAP_SRC)/applied
	@$(call stamp,$@,flow/vxu_top/config.mk flow/vxu_top/synth_hook.tcl eco/snapshot/rtl.patch \
	  $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP),$(DONT_USE_CELLS) $(YOSYS))

$(SNAP)/1_synth.v: $(SNAP)/stamps/1_synth.hash | $(SNAP_SRC)/applied
	mkdir -p $(SNAP)/logs $(SNAP)/reports
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/vxu_top/config.mk WORK_HOME=$(CURDIR)/$(SNAP)/orfs clean_synth
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/vxu_top/config.mk WORK_HOME=$(CURDIR)/$(SNAP)/orfs \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(SNAP_RTL))" \
	  $(CURDIR)/$(SNAP)/orfs/results/asap7/vxu_top/base/1_2_yosys.v \
	  > $(SNAP)/logs/1_synth.log 2>&1 || { tail -30 $(SNAP)/logs/1_synth.log; exit 1; }
	cp $(SNAP)/orfs/results/asap7/vxu_top/base/1_2_yosys.v $@
	cp $(SNAP)/orfs/reports/asap7/vxu_top/base/synth_stat.txt $(SNAP)/reports/synth_stat.txt

snapshot-synth: $(SNAP)/1_synth.v

# ---------------------------------------------------------------------------
# Changed cones, from the two synthesized netlists and the routed database
# ---------------------------------------------------------------------------

SNAP_LIBS := $(sort $(wildcard $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
             $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT,$(group)_$(vt)_SS_*.lib.gz)))))
SNAP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                   $(SLICE_VIEWS)/vxu_slice.lef

$(SNAP)/stamps/cones.hash: FORCE | $(SNAP)/1_synth.v $(TOP)/final.odb
	@$(call stamp,$@,eco/scripts/cones.py $(TOP)/1_synth.v $(SNAP)/1_synth.v $(TOP)/final.v $(SNAP_MACRO_LEFS),)

$(SNAP)/cones.tcl: $(SNAP)/stamps/cones.hash
	mkdir -p $(SNAP)/reports
	$(PYTHON) eco/scripts/cones.py --old $(TOP)/1_synth.v --new $(SNAP)/1_synth.v --database $(TOP)/final.v \
	  --lef $(SNAP_MACRO_LEFS) --liberty $(SNAP_LIBS) --prefix snap \
	  --tcl $@ --report $(SNAP)/reports/cones.txt

# ---------------------------------------------------------------------------
# ECO stages on the routed top
# ---------------------------------------------------------------------------
# The patch takes the cones into release 1.0's final database, places and
# stitches the new cells and routes the changed nets.

SNAP_TCL := eco/snapshot/settings.tcl flow/scripts/platform.tcl flow/scripts/scan_select.tcl \
            flow/vxu_top/settings.tcl flow/vxu_top/backend.tcl constraints/vxu_top.sdc $(TOP_VIEWS) \
            $(SLICE_VIEWS)/vxu_slice_FF.lib $(SLICE_VIEWS)/vxu_slice_TT.lib

# $(call snap_stage,STAGE,SCRIPT,INPUT,EXTRA INPUTS)
define snap_stage
$(SNAP)/stamps/$(1).hash: FORCE | $(3) $(4)
	@$$(call stamp,$$@,$(2) $(SNAP_TCL) $(3) $(4),$$(DONT_USE_CELLS))

$(SNAP)/$(1).odb: $(SNAP)/stamps/$(1).hash
	mkdir -p $(SNAP)/logs $(SNAP)/reports
	FLOW_LEVEL=vxu_top FLOW_BUILD=$(SNAP) ECO_START=$(3) \
	  $$(OPENROAD) -no_init -threads $$(NUM_CORES) -exit $(2) \
	  > $(SNAP)/logs/$(1).log 2>&1 || { tail -30 $(SNAP)/logs/$(1).log; exit 1; }
endef

$(eval $(call snap_stage,6_1_patch,eco/snapshot/patch.tcl,$(TOP)/final.odb,$(SNAP)/cones.tcl))

.PHONY: snapshot-patch
snapshot-patch: $(SNAP)/6_1_patch.odb

# Hold repair in rounds, each extracted in a session of its own and mended
# in the next. A round with nothing to mend ends them. Two builds needed a
# second round for up to 41 slice inputs that the first round's route had
# moved under the target, so six rounds are allowed.
SNAP_ROUNDS := 6

$(SNAP)/stamps/6_2_repair.hash: FORCE | $(SNAP)/6_1_patch.odb
	@$(call stamp,$@,eco/snapshot/extract.tcl eco/snapshot/repair.tcl flow/vxu_top/eco.tcl $(SNAP_TCL) \
	  $(SNAP)/6_1_patch.odb,$(DONT_USE_CELLS) $(SNAP_ROUNDS))

$(SNAP)/6_2_repair.odb: $(SNAP)/stamps/6_2_repair.hash
	cp $(SNAP)/6_1_patch.odb $(SNAP)/6_2_round0.odb
	for round in $$(seq 1 $(SNAP_ROUNDS)); do \
	  previous=$(SNAP)/6_2_round$$((round - 1)).odb; \
	  FLOW_LEVEL=vxu_top FLOW_BUILD=$(SNAP) ECO_INPUT=$$previous ECO_SPEF=$(SNAP)/6_2_round$$round.spef \
	    $(OPENROAD) -no_init -threads $(NUM_CORES) -exit eco/snapshot/extract.tcl \
	    > $(SNAP)/logs/6_2_extract_$$round.log 2>&1 || { tail -30 $(SNAP)/logs/6_2_extract_$$round.log; exit 1; }; \
	  FLOW_LEVEL=vxu_top FLOW_BUILD=$(SNAP) ECO_ROUND=$$round ECO_INPUT=$$previous \
	    ECO_SPEF=$(SNAP)/6_2_round$$round.spef ECO_OUTPUT=$(SNAP)/6_2_round$$round.odb \
	    $(OPENROAD) -no_init -threads $(NUM_CORES) -exit eco/snapshot/repair.tcl \
	    > $(SNAP)/logs/6_2_repair_$$round.log 2>&1 || { tail -30 $(SNAP)/logs/6_2_repair_$$round.log; exit 1; }; \
	  if grep -q "nothing to mend" $(SNAP)/logs/6_2_repair_$$round.log; then \
	    cp $$previous $@; exit 0; \
	  fi; \
	done; \
	echo "hold misses remain after $(SNAP_ROUNDS) rounds"; exit 1

$(SNAP)/stamps/final.hash: FORCE | $(SNAP)/6_2_repair.odb
	@$(call stamp,$@,eco/snapshot/final.tcl $(SNAP_TCL) $(SNAP)/6_2_repair.odb,$(DONT_USE_CELLS))

$(SNAP)/final.odb: $(SNAP)/stamps/final.hash
	FLOW_LEVEL=vxu_top FLOW_BUILD=$(SNAP) ECO_INPUT=$(SNAP)/6_2_repair.odb \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit eco/snapshot/final.tcl \
	  > $(SNAP)/logs/final.log 2>&1 || { tail -30 $(SNAP)/logs/final.log; exit 1; }

$(eval $(call gds,$(SNAP),vxu_top,$(TOP_LEFS),$(TOP_GDS)))

.PHONY: snapshot-repair snapshot-final snapshot
snapshot-repair: $(SNAP)/6_2_repair.odb
snapshot-final:  $(SNAP)/final.gds
snapshot:        snapshot-final

# ---------------------------------------------------------------------------
# Sign-off of the ECO, and the project's checks on release 1.1
# ---------------------------------------------------------------------------
# Release 1.1 is the ECO top with the slice of release 1.0. The checks read
# the patched design description and keep their work in the ECO's folder.

SNAP_SIGNOFF := $(BUILD)/signoff/vxu_top_snapshot
SNAP_CHECKS  := $(SNAP)/checks

.PHONY: signoff-snapshot snapshot-checks snapshot-checks-routed

signoff-snapshot: $(SNAP)/final.gds $(SNAP_SRC)/applied
	signoff run signoff/vxu_top_snapshot.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# The ECO adds whole clock branches to two chains, so its top's chains are
# held to the ECO's chain report instead of to balance
SNAP_CHECK_ARGS := SLICE_DB=$(SLICE)/final.odb TOP_DB=$(SNAP)/final.odb CHECKS=$(SNAP_CHECKS) \
                   FINAL_TEST_BUILD=$(SNAP_CHECKS)/final_netlist FLAT_TOP=$(SNAP_SIGNOFF) \
                   TOP_FLOORPLAN_ARGS="--chain-report $(SNAP)/reports/scan_chains.txt"

snapshot-checks-routed: $(SLICE)/final.gds $(SNAP)/final.gds $(SNAP_SRC)/applied
	VXU_DESIGN=eco/snapshot/design.json VXU_CHECKS=$(SNAP_CHECKS) \
	  $(MAKE) -j1 -k check-xprop-netlist check-gating check-vt check-floorplan-routed check-scan \
	  check-power check-macro-enables check-final-netlist $(SNAP_CHECK_ARGS)

# Flat timing reads the parasitics that the ECO's sign-off run exported
snapshot-checks: snapshot-checks-routed
	VXU_DESIGN=eco/snapshot/design.json VXU_CHECKS=$(SNAP_CHECKS) $(MAKE) check-flat $(SNAP_CHECK_ARGS)

# ---------------------------------------------------------------------------
# DRC windows of release 1.1
# ---------------------------------------------------------------------------
# Union of the windows that the sign-off run and the further drc draws
# (signoff run ... --only drc --seed N --out build/drc_seed_N) checked,
# with the cells that the ECO changed, and its picture for the documents

DRC_RUNS ?= $(SNAP_SIGNOFF) $(wildcard $(BUILD)/drc_seed_*)

.PHONY: snapshot-drc-windows
snapshot-drc-windows: | $(SNAP)/final.odb $(TOP)/final.odb
	mkdir -p $(SNAP)/reports
	CELL_DB=$(TOP)/final.odb CELL_BOXES=$(SNAP)/reports/cells_1_0.txt \
	  $(OPENROAD) -no_init -exit eco/scripts/cell_boxes.tcl > $(SNAP)/logs/cells_1_0.log 2>&1
	CELL_DB=$(SNAP)/final.odb CELL_BOXES=$(SNAP)/reports/cells_1_1.txt \
	  $(OPENROAD) -no_init -exit eco/scripts/cell_boxes.tcl > $(SNAP)/logs/cells_1_1.log 2>&1
	$(PYTHON) scripts/drc_windows.py --die 182.034 222.93 --cells $(SNAP)/reports/cells_1_1.txt \
	  --frozen $(SNAP)/reports/cells_1_0.txt --image doc/images/vxu_top_snapshot_drc.png $(DRC_RUNS) \
	  > $(SNAP)/reports/drc_windows.txt || { cat $(SNAP)/reports/drc_windows.txt; exit 1; }
	grep -v "^  x" $(SNAP)/reports/drc_windows.txt
