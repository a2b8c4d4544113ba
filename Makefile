# ===========================================================================
# Makefile  Implementation flow of the cluster and its slice
# ===========================================================================

SHELL     := /bin/bash
NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= $(shell command -v openroad)
YOSYS     ?= $(shell command -v yosys)
PYTHON    ?= python3
BUILD     := build

export FLOW_HOME NUM_CORES
export TMPDIR := /tmp
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

SLICE := $(BUILD)/slice_flow
TOP   := $(BUILD)/top_flow

.PHONY: all slice top ci-flow check-floorplan FORCE
all: slice top

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stage runs when the hash of its inputs changes, not when a date does.
# The stamp is rewritten only on a new hash, so make sees it unchanged
# otherwise.

# $(call stamp,FILE,INPUT FILES,SETTINGS TEXT)
stamp = mkdir -p $(dir $1) && { cat $2; echo '$3'; } | sha256sum > $1.new && \
        if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi

FORCE:

# ---------------------------------------------------------------------------
# Synthesis through ORFS
# ---------------------------------------------------------------------------

RTL_COMMON := rtl/pkg/vxu_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_SLICE  := $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP    := $(sort $(wildcard rtl/top/*.sv))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       PROJECT_ROOT=$(CURDIR) NUM_CORES=$(NUM_CORES) \
       OPENROAD_EXE=$(OPENROAD) YOSYS_EXE=$(YOSYS) \
       DONT_USE_CELLS='$(DONT_USE_CELLS)'

# $(call synthesis,BUILD DIR,LEVEL,RTL FILES)
define synthesis
$(1)/stamps/1_synth.hash: FORCE
	@$$(call stamp,$$@,$$(wildcard flow/$(2)/config.mk flow/$(2)/synth_hook.tcl) $(3),$$(DONT_USE_CELLS) $$(YOSYS))

$(1)/1_synth.v: $(1)/stamps/1_synth.hash
	mkdir -p $(1)/logs $(1)/reports
	$$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(CURDIR)/$(1)/orfs clean_synth
	$$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(CURDIR)/$(1)/orfs \
	  $(CURDIR)/$(1)/orfs/results/asap7/$(2)/base/1_2_yosys.v \
	  > $(1)/logs/1_synth.log 2>&1 || { tail -30 $(1)/logs/1_synth.log; exit 1; }
	cp $(1)/orfs/results/asap7/$(2)/base/1_2_yosys.v $$@
	cp $(1)/orfs/reports/asap7/$(2)/base/synth_stat.txt $(1)/reports/synth_stat.txt
endef

$(eval $(call synthesis,$(SLICE),vxu_slice,$(RTL_COMMON) $(RTL_SLICE)))
$(eval $(call synthesis,$(TOP),vxu_top,$(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)))

# ---------------------------------------------------------------------------
# Team stages in OpenROAD
# ---------------------------------------------------------------------------

COMMON_TCL := flow/scripts/platform.tcl flow/scripts/scan_select.tcl \
              flow/scripts/pin_keepouts.tcl flow/scripts/macro_vias.tcl

# $(call stage,BUILD DIR,LEVEL,STAGE,SCRIPT,INPUT,EXTRA INPUTS)
define stage
$(1)/stamps/$(3).hash: FORCE | $(1)/$(5) $(6)
	@$$(call stamp,$$@,$(4) $(COMMON_TCL) flow/$(2)/settings.tcl constraints/$(2).sdc $(1)/$(5) $(6),$$(DONT_USE_CELLS))

$(1)/$(3).odb: $(1)/stamps/$(3).hash
	mkdir -p $(1)/logs $(1)/reports
	FLOW_LEVEL=$(2) FLOW_BUILD=$(1) $$(OPENROAD) -no_init -threads $$(NUM_CORES) -exit $(4) \
	  > $(1)/logs/$(3).log 2>&1 || { tail -30 $(1)/logs/$(3).log; exit 1; }
endef

# Slice
$(eval $(call stage,$(SLICE),vxu_slice,2_1_floorplan,flow/vxu_slice/floorplan.tcl,1_synth.v))
$(eval $(call stage,$(SLICE),vxu_slice,2_2_scan_swap,flow/scripts/scan_swap.tcl,2_1_floorplan.odb))
$(eval $(call stage,$(SLICE),vxu_slice,2_3_tapcell,flow/scripts/tapcell.tcl,2_2_scan_swap.odb))
$(eval $(call stage,$(SLICE),vxu_slice,2_4_pdn,flow/vxu_slice/pdn.tcl,2_3_tapcell.odb))
$(eval $(call stage,$(SLICE),vxu_slice,3_1_global_place,flow/scripts/global_place.tcl,2_4_pdn.odb))
$(eval $(call stage,$(SLICE),vxu_slice,3_2_scan_stitch,flow/scripts/scan_stitch.tcl,3_1_global_place.odb))
$(eval $(call stage,$(SLICE),vxu_slice,3_3_resize,flow/scripts/resize.tcl,3_2_scan_stitch.odb))
$(eval $(call stage,$(SLICE),vxu_slice,3_4_place,flow/scripts/detail_place.tcl,3_3_resize.odb))

# Slice views for the top, from the routed slice (backend.mk)
SLICE_VIEWS := $(SLICE)/abstract

# The slow session writes the LEF as well
$(SLICE_VIEWS)/vxu_slice.lef: $(SLICE_VIEWS)/vxu_slice_SS.lib
$(SLICE_VIEWS)/vxu_slice_TT.lib $(SLICE_VIEWS)/vxu_slice_FF.lib: | $(SLICE_VIEWS)/vxu_slice_SS.lib

.PHONY: slice-abstract
slice-abstract: $(SLICE_VIEWS)/vxu_slice.lef $(SLICE_VIEWS)/vxu_slice_SS.lib \
                $(SLICE_VIEWS)/vxu_slice_TT.lib $(SLICE_VIEWS)/vxu_slice_FF.lib

.PHONY: slice-synth slice-floorplan slice-place top-synth
top-synth:       $(TOP)/1_synth.v

slice-synth:     $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_4_pdn.odb
slice-place:     $(SLICE)/3_4_place.odb
slice:           slice-place slice-abstract

# Top, with the slice as a hard macro from its abstract
TOP_VIEWS := $(SLICE_VIEWS)/vxu_slice.lef $(SLICE_VIEWS)/vxu_slice_SS.lib flow/scripts/bands.tcl

$(eval $(call stage,$(TOP),vxu_top,2_1_floorplan,flow/vxu_top/floorplan.tcl,1_synth.v,$(TOP_VIEWS)))
$(eval $(call stage,$(TOP),vxu_top,2_2_scan_swap,flow/scripts/scan_swap.tcl,2_1_floorplan.odb,$(TOP_VIEWS)))
$(eval $(call stage,$(TOP),vxu_top,2_3_tapcell,flow/scripts/tapcell.tcl,2_2_scan_swap.odb,$(TOP_VIEWS)))
$(eval $(call stage,$(TOP),vxu_top,2_4_pdn,flow/vxu_top/pdn.tcl,2_3_tapcell.odb,$(TOP_VIEWS)))
$(eval $(call stage,$(TOP),vxu_top,3_1_global_place,flow/scripts/global_place.tcl,2_4_pdn.odb,$(TOP_VIEWS)))
$(eval $(call stage,$(TOP),vxu_top,3_2_scan_stitch,flow/scripts/scan_stitch.tcl,3_1_global_place.odb,$(TOP_VIEWS)))
$(eval $(call stage,$(TOP),vxu_top,3_3_resize,flow/scripts/resize.tcl,3_2_scan_stitch.odb,$(TOP_VIEWS)))
$(eval $(call stage,$(TOP),vxu_top,3_4_place,flow/scripts/detail_place.tcl,3_3_resize.odb,$(TOP_VIEWS)))

.PHONY: top-floorplan top-place
top-floorplan: $(TOP)/2_4_pdn.odb
top-place:     $(TOP)/3_4_place.odb
top:           top-place

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check-floorplan: $(SLICE)/3_4_place.odb $(TOP)/3_4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level vxu_slice --db $(SLICE)/3_4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level vxu_top --db $(TOP)/3_4_place.odb

# The slice through global placement, held to its constraints in every
# mode, its macros, supplies and floorplan
CI_DB    := $(SLICE)/3_2_scan_stitch.odb
CI_MODES := flow func shift mbist

ci-flow: $(CI_DB)
	@for mode in $(CI_MODES); do \
	  FLOW_LEVEL=vxu_slice FLOW_BUILD=$(SLICE) FLOW_DB=$(CI_DB) SDC_MODE=$$mode \
	    $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/scripts/ci_checks.tcl \
	    > $(SLICE)/logs/ci_checks_$$mode.log 2>&1 || { grep -h 'CHECK\|Error' $(SLICE)/logs/ci_checks_$$mode.log; exit 1; }; \
	  if grep -E '\[WARNING STA-[0-9]+\] .*(not found|matched no)' $(SLICE)/logs/ci_checks_$$mode.log; then \
	    echo "constraint matches nothing in mode $$mode"; exit 1; fi; \
	  grep -h 'CHECK' $(SLICE)/logs/ci_checks_$$mode.log; \
	done
	$(PYTHON) scripts/check_floorplan.py --level vxu_slice --db $(CI_DB)

# ---------------------------------------------------------------------------
# Project checks of the targets that sign-off does not measure
# ---------------------------------------------------------------------------
# Each reads the routed views of both levels, the database with the netlist
# and parasitics that the final stage writes beside it, and fails when one
# of them is missing.

CHECKS        := $(BUILD)/checks
NEGATIVE      := tests/cases/negative
SLICE_DB      ?= $(SLICE)/final.odb
TOP_DB        ?= $(TOP)/final.odb
SLICE_SPEF    ?= $(SLICE_DB:.odb=.spef)
TOP_SPEF      ?= $(TOP_DB:.odb=.spef)
SLICE_NETLIST  = $(SLICE_DB:.odb=.v)
TOP_NETLIST    = $(TOP_DB:.odb=.v)

.PHONY: check-xprop check-xprop-netlist check-gating check-vt check-macro-enables check-power \
        check-scan check-floorplan-routed check-scripts-negative

# Four-state reset run of the RTL, and of the routed netlists
check-xprop:
	$(PYTHON) scripts/xprop_reset.py

check-xprop-netlist:
	$(PYTHON) scripts/xprop_reset.py --netlist $(SLICE_NETLIST) $(TOP_NETLIST) --build $(CHECKS)/xprop_netlist

check-gating:
	$(PYTHON) scripts/gated_share.py $(SLICE_DB) $(TOP_DB)

check-vt:
	$(PYTHON) scripts/vt_share.py $(SLICE_DB) $(TOP_DB)

# The bench image of the netlists is built once for these two
check-power:
	$(PYTHON) scripts/power_ratio.py --slice-db $(SLICE_DB) --top-db $(TOP_DB) \
	  --slice-spef $(SLICE_SPEF) --top-spef $(TOP_SPEF)

# Macro enables in four bench runs, and the clock gates in the idle run
check-macro-enables:
	status=0; \
	$(PYTHON) scripts/macro_enables.py --netlists $(SLICE_DB) $(TOP_DB) --build $(CHECKS)/macro_enables \
	  --bench-build $(abspath $(CHECKS))/gate_bench || status=1; \
	$(PYTHON) scripts/idle_clocks.py --netlists $(SLICE_DB) $(TOP_DB) --build $(CHECKS)/idle_clocks \
	  --bench-build $(abspath $(CHECKS))/gate_bench || status=1; \
	exit $$status

check-scan:
	$(PYTHON) scripts/scan_shift.py $(SLICE_DB) --report $(dir $(SLICE_DB))reports/scan_chains.txt \
	  --top $(TOP_DB) --top-report $(dir $(TOP_DB))reports/scan_chains.txt

check-floorplan-routed:
	$(PYTHON) scripts/check_floorplan.py --routed --level vxu_slice --db $(SLICE_DB)
	$(PYTHON) scripts/check_floorplan.py --routed --level vxu_top --db $(TOP_DB) $(TOP_FLOORPLAN_ARGS)

# Flat timing and clock arrival of both routed levels, every mode at the
# slow and fast corners. It reads the netlist and the parasitics of each
# corner that sign-off exported for each level, so it follows that run.
FLAT_MODES   := func shift mbist
FLAT_CORNERS := SS FF
FLAT_SLICE   ?= $(BUILD)/signoff/vxu_slice
FLAT_TOP     ?= $(BUILD)/signoff/vxu_top

# The six sessions run side by side, one thread each, and their results
# are read in a fixed order
check-flat:
	@mkdir -p $(CHECKS)/flat
	@rm -f $(CHECKS)/flat/*.status
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  ( FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    SLICE_NETLIST=$(FLAT_SLICE)/layout/final.v SLICE_SPEF=$(FLAT_SLICE)/parasitics/$$corner.spef \
	    TOP_NETLIST=$(FLAT_TOP)/layout/final.v TOP_SPEF=$(FLAT_TOP)/parasitics/$$corner.spef \
	      timeout 3600 sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
	      > $(CHECKS)/flat/$$mode.$$corner.log 2>&1; \
	    echo $$? > $(CHECKS)/flat/$$mode.$$corner.status ) & \
	done; done; wait
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(CHECKS)/flat/$$mode.$$corner.log; \
	  status=$$(cat $(CHECKS)/flat/$$mode.$$corner.status 2>/dev/null || echo missing); \
	  grep -h '^flat_\|^FLAT' $$log; \
	  if [ "$$status" != 0 ] || ! grep -q "^FLAT PASS $$mode $$corner" $$log; then \
	    echo "FLAT FAIL: $$mode $$corner ended with status $$status, see $$log"; fi; \
	done; done | tee $(CHECKS)/flat/summary.txt
	@! grep -q 'FLAT FAIL' $(CHECKS)/flat/summary.txt

# Every script must fail on its bad input
NEGATIVE_RUNS := \
  "scripts/xprop_reset.py --top xprop_unreset --build $(CHECKS)/negative/xprop $(NEGATIVE)/xprop_unreset.sv" \
  "scripts/xprop_reset.py --netlist --top xprop_unreset_netlist --build $(CHECKS)/negative/xprop_netlist $(NEGATIVE)/xprop_unreset_netlist.v" \
  "scripts/gated_share.py $(NEGATIVE)/gated_share_ungated.v" \
  "scripts/vt_share.py $(NEGATIVE)/vt_share_slvt.v" \
  "scripts/macro_enables.py --vcd $(NEGATIVE)/macro_enables_idle_read.vcd" \
  "scripts/macro_enables.py --vcd $(NEGATIVE)/macro_enables_no_mask.vcd" \
  "scripts/macro_enables.py --vcd $(NEGATIVE)/macro_enables_mbist_read.vcd" \
  "scripts/macro_enables.py --vcd $(NEGATIVE)/macro_enables_mbist_no_mask.vcd" \
  "scripts/idle_clocks.py --vcd $(NEGATIVE)/idle_clocks_root_gate.vcd --window 10 130" \
  "scripts/idle_clocks.py --vcd $(NEGATIVE)/idle_clocks_engine_gate.vcd --window 10 130" \
  "scripts/power_ratio.py --slice-only --slice-db $(NEGATIVE)/power_ratio_not_a_database.odb --build $(CHECKS)/negative/power" \
  "scripts/scan_shift.py --build $(CHECKS)/negative/scan $(NEGATIVE)/scan_shift_open_se.v"

check-scripts-negative:
	@mkdir -p $(CHECKS)/negative
	@for run in $(NEGATIVE_RUNS); do \
	  if $(PYTHON) $$run > $(CHECKS)/negative/last.log 2>&1; then \
	    echo "PASSED ON A BAD INPUT: $$run"; exit 1; \
	  fi; \
	  if grep -q Traceback $(CHECKS)/negative/last.log; then \
	    echo "CRASHED: $$run"; cat $(CHECKS)/negative/last.log; exit 1; \
	  fi; \
	  echo "fails as expected: $$run"; \
	  tail -1 $(CHECKS)/negative/last.log | sed 's/^/    /'; \
	done


# ===========================================================================
# Continuous integration
# ===========================================================================
# The function checks of both levels run beside the slice's flow through
# global placement; then the early sign-off of each level, the floorplan
# check and the project's short checks.

CI := $(BUILD)/ci

.PHONY: ci ci-function-slice ci-function-top ci-early ci-checks check-floorplan-negative check-flat-negative check-flat

ci:
	$(MAKE) -j3 ci-function-slice ci-function-top ci-flow
	$(MAKE) ci-early ci-checks

ci-function-slice:
	signoff run signoff/vxu_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out $(CI)/vxu_slice

ci-function-top:
	signoff run signoff/vxu_top.toml --only lock,design,bench,coverage,mutants -j 3 --out $(CI)/vxu_top

ci-early: $(CI_DB) $(TOP)/1_synth.v
	signoff run signoff/vxu_slice.toml --early $(CI_DB) -j 8 --out $(CI)/vxu_slice.early
	signoff run signoff/vxu_top.toml --early $(TOP)/1_synth.v -j 8 --out $(CI)/vxu_top.early

ci-checks: check-scripts-negative check-floorplan-negative check-flat-negative check-xprop
	$(PYTHON) scripts/gated_share.py $(SLICE)/1_synth.v $(TOP)/1_synth.v
	$(PYTHON) scripts/vt_share.py $(SLICE)/1_synth.v $(TOP)/1_synth.v

# The flat timing check must fail on a top with one slice copy, on slices
# whose registers the clock does not reach, and on a boundary net whose
# slice half has no parasitics
check-flat-negative: $(SLICE)/1_synth.v $(TOP)/1_synth.v
	@mkdir -p $(CHECKS)/negative
	@if FLAT_MODE=func FLAT_CORNER=SS SLICE_NETLIST=$(SLICE)/1_synth.v SLICE_SPEF=$(NEGATIVE)/flat_timing_one_slice.v \
	      TOP_NETLIST=$(NEGATIVE)/flat_timing_one_slice.v TOP_SPEF=$(NEGATIVE)/flat_timing_one_slice.v \
	      sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(CHECKS)/negative/flat.log 2>&1; then \
	  echo "PASSED ON A BAD INPUT: flat_timing.tcl"; exit 1; \
	fi
	@grep -q 'FLAT FAIL: found 1 slice instances' $(CHECKS)/negative/flat.log || \
	  { echo "flat_timing.tcl failed for another reason, see $(CHECKS)/negative/flat.log"; exit 1; }
	@grep 'FLAT FAIL' $(CHECKS)/negative/flat.log | sed 's/^/    /'
	@echo "fails as expected: flat_timing.tcl on $(NEGATIVE)/flat_timing_one_slice.v"
	@if FLAT_MODE=func FLAT_CORNER=SS SLICE_NETLIST=$(NEGATIVE)/flat_timing_unclocked_slice.v \
	      SLICE_SPEF=$(NEGATIVE)/flat_timing_unclocked_slice.spef TOP_NETLIST=$(TOP)/1_synth.v \
	      TOP_SPEF=$(NEGATIVE)/flat_timing_unclocked_slice.spef \
	      sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(CHECKS)/negative/flat_clock.log 2>&1; then \
	  echo "PASSED ON A BAD INPUT: flat_timing.tcl"; exit 1; \
	fi
	@grep -q 'FLAT FAIL: no register clocked by clk' $(CHECKS)/negative/flat_clock.log || \
	  { echo "flat_timing.tcl failed for another reason, see $(CHECKS)/negative/flat_clock.log"; exit 1; }
	@grep 'FLAT FAIL' $(CHECKS)/negative/flat_clock.log | sed 's/^/    /'
	@echo "fails as expected: flat_timing.tcl on $(NEGATIVE)/flat_timing_unclocked_slice.v"
	@if FLAT_MODE=func FLAT_CORNER=SS \
	      SLICE_NETLIST=$(NEGATIVE)/flat_timing_half_boundary_slice.v \
	      SLICE_SPEF=$(NEGATIVE)/flat_timing_half_boundary_slice.spef \
	      TOP_NETLIST=$(NEGATIVE)/flat_timing_half_boundary_top.v \
	      TOP_SPEF=$(NEGATIVE)/flat_timing_half_boundary_top.spef \
	      sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(CHECKS)/negative/flat_boundary.log 2>&1; then \
	  echo "PASSED ON A BAD INPUT: flat_timing.tcl"; exit 1; \
	fi
	@grep -q '^partial boundary net driver: broadcast/QN$$' $(CHECKS)/negative/flat_boundary.log && \
	  grep -q 'FLAT FAIL: nets across a slice boundary without parasitics on both sides: 1$$' $(CHECKS)/negative/flat_boundary.log || \
	  { echo "flat_timing.tcl failed for another reason, see $(CHECKS)/negative/flat_boundary.log"; exit 1; }
	@grep 'FLAT FAIL' $(CHECKS)/negative/flat_boundary.log | sed 's/^/    /'
	@echo "fails as expected: flat_timing.tcl on $(NEGATIVE)/flat_timing_half_boundary_slice.spef"

# The floorplan check must fail on settings that disagree with the layout
check-floorplan-negative: $(CI_DB)
	@mkdir -p $(CHECKS)/negative
	@if $(PYTHON) scripts/check_floorplan.py --level vxu_slice --db $(CI_DB) \
	      --settings $(NEGATIVE)/floorplan_bad_settings.tcl > $(CHECKS)/negative/floorplan.log 2>&1; then \
	  echo "PASSED ON A BAD INPUT: check_floorplan.py"; exit 1; \
	fi
	@grep FAIL $(CHECKS)/negative/floorplan.log | sed 's/^/    /'
	@echo "fails as expected: check_floorplan.py on $(NEGATIVE)/floorplan_bad_settings.tcl"
	@if $(PYTHON) scripts/check_floorplan.py --level vxu_slice --db $(CI_DB) \
	      --chain-report $(NEGATIVE)/floorplan_bad_chain_report.txt > $(CHECKS)/negative/floorplan_chains.log 2>&1; then \
	  echo "PASSED ON A BAD INPUT: check_floorplan.py --chain-report"; exit 1; \
	fi
	@grep -q 'FAIL  chain from scan_in\[2\]: 573 flops, chain report 670' $(CHECKS)/negative/floorplan_chains.log || \
	  { echo "check_floorplan.py failed for another reason, see $(CHECKS)/negative/floorplan_chains.log"; exit 1; }
	@grep FAIL $(CHECKS)/negative/floorplan_chains.log | sed 's/^/    /'
	@echo "fails as expected: check_floorplan.py on $(NEGATIVE)/floorplan_bad_chain_report.txt"

# ===========================================================================
# Sign-off
# ===========================================================================
# Every level from RTL to GDS, the sign-off command on each, then the
# project's own checks on the routed views.

.PHONY: signoff signoff-slice signoff-top signoff-top-run signoff-checks signoff-checks-routed

# Every part runs even when an earlier one fails, and the target fails
# when any of them did. The slice's run, on 4 cores, goes beside the top's
# flow on NUM_CORES, which needs only the slice's views. SIGNOFF_FLAGS
# passes --record or --release to both runs.
SLICE_SIGNOFF_JOBS := 4

signoff:
	@status=0; \
	$(MAKE) -j2 -k signoff-slice top-final SIGNOFF_JOBS=$(SLICE_SIGNOFF_JOBS) || status=1; \
	$(MAKE) -j2 -k signoff-top-run signoff-checks-routed || status=1; \
	$(MAKE) -k check-flat || status=1; \
	exit $$status

SIGNOFF_JOBS  ?= $(NUM_CORES)
SIGNOFF_FLAGS ?=

signoff-slice: slice-final
	signoff run signoff/vxu_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-slice top-final
	$(MAKE) signoff-top-run

signoff-top-run: top-final
	signoff run signoff/vxu_top.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# Every check runs, failed or not, one at a time: the power check builds
# the bench image that the macro enable check then reuses
signoff-checks: slice-final top-final
	$(MAKE) -j1 -k check-xprop-netlist check-gating check-vt check-floorplan-routed check-scan \
	  check-power check-macro-enables check-flat check-final-netlist \
	  SLICE_DB=$(SLICE)/final.odb TOP_DB=$(TOP)/final.odb

# The same without flat timing, which reads the sign-off runs' parasitics,
# so that it can run beside the top's sign-off
signoff-checks-routed: slice-final top-final
	$(MAKE) -j1 -k check-xprop-netlist check-gating check-vt check-floorplan-routed check-scan \
	  check-power check-macro-enables check-final-netlist \
	  SLICE_DB=$(SLICE)/final.odb TOP_DB=$(TOP)/final.odb

include flow/backend.mk
include flow/views.mk
include flow/reports.mk
include flow/final_tests.mk
