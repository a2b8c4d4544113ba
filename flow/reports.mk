# ===========================================================================
# reports.mk  Timing, IR drop and power reports on routed views
# ===========================================================================

REPORTS       ?= $(BUILD)/reports
REPORT_WORK   ?= $(CHECKS)/reports
REPORT_BENCH  ?= $(CHECKS)/gate_bench
REPORT_JOBS   ?= 4
SLICE_SIGNOFF ?= $(BUILD)/signoff/vxu_slice
TOP_SIGNOFF   ?= $(BUILD)/signoff/vxu_top

.PHONY: reports reports-run reports-timing reports-ir reports-power reports-negative

REPORT_TIMING = $(PYTHON) scripts/reports/timing.py --jobs $(REPORT_JOBS) --out $(REPORTS) \
  --slice-db $(SLICE_DB) --slice-spef $(SLICE_SPEF) --slice-netlist $(SLICE_NETLIST) \
  --top-db $(TOP_DB) --top-spef $(TOP_SPEF) --top-netlist $(TOP_NETLIST)

# From the voltage files of the last sign-off run of each level
REPORT_IR = $(PYTHON) scripts/reports/ir.py --out $(REPORTS) \
  --slice-signoff $(SLICE_SIGNOFF) --top-signoff $(TOP_SIGNOFF) \
  --slice-db $(SLICE_DB) --top-db $(TOP_DB)

# The bench image is the one that check-power builds for the same netlists
REPORT_POWER = $(PYTHON) scripts/reports/power.py --out $(REPORTS) --work $(REPORT_WORK)/power \
  --bench-build $(REPORT_BENCH) --slice-db $(SLICE_DB) --slice-spef $(SLICE_SPEF) \
  --top-db $(TOP_DB) --top-spef $(TOP_SPEF)

reports: reports-run

# The parts run one after another, so that no more than REPORT_JOBS
# sessions run at once, and each runs even when an earlier one failed
reports-run:
	@status=0; \
	$(REPORT_TIMING) || status=1; \
	$(REPORT_IR) || status=1; \
	$(REPORT_POWER) || status=1; \
	exit $$status

reports-timing:
	$(REPORT_TIMING)

reports-ir:
	$(REPORT_IR)

reports-power:
	$(REPORT_POWER)

# Each report script must fail on an input it cannot read
REPORT_MISSING := $(REPORT_WORK)/negative/missing

reports-negative:
	@mkdir -p $(REPORT_WORK)/negative
	@for run in \
	  "scripts/reports/timing.py --out $(REPORT_WORK)/negative --slice-db $(REPORT_MISSING).odb \
	     --slice-spef $(SLICE_SPEF) --slice-netlist $(SLICE_NETLIST) --top-db $(TOP_DB) \
	     --top-spef $(TOP_SPEF) --top-netlist $(TOP_NETLIST)" \
	  "scripts/reports/ir.py --out $(REPORT_WORK)/negative --slice-signoff $(SLICE_SIGNOFF) \
	     --top-signoff $(REPORT_MISSING) --slice-db $(SLICE_DB) --top-db $(TOP_DB)" \
	  "scripts/reports/power.py --out $(REPORT_WORK)/negative --work $(REPORT_WORK)/negative/power \
	     --bench-build $(REPORT_WORK)/negative/bench --slice-db $(SLICE_DB) --slice-spef $(REPORT_MISSING).spef \
	     --top-db $(TOP_DB) --top-spef $(TOP_SPEF)"; do \
	  if $(PYTHON) $$run > $(REPORT_WORK)/negative/last.log 2>&1; then \
	    echo "PASSED ON A MISSING INPUT: $$run"; exit 1; \
	  fi; \
	  if grep -q Traceback $(REPORT_WORK)/negative/last.log; then \
	    echo "CRASHED: $$run"; cat $(REPORT_WORK)/negative/last.log; exit 1; \
	  fi; \
	  tail -1 $(REPORT_WORK)/negative/last.log; \
	done
