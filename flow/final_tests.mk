# ===========================================================================
# final_tests.mk  MBIST fault and reset tests on the final netlists
# ===========================================================================

FINAL_TEST_BUILD ?= $(CHECKS)/final_netlist

.PHONY: check-final-netlist check-final-rtl

# The routed top with the routed slice as its four copies, the harness on
# the RTL, and the testbench's MBIST and reset runs on the netlists
check-final-netlist:
	$(PYTHON) scripts/final_netlist_test.py --slice $(SLICE_NETLIST) --top $(TOP_NETLIST) \
	  --build $(FINAL_TEST_BUILD)

# The harness and the wrapped testbench on the RTL alone
check-final-rtl:
	$(PYTHON) scripts/final_netlist_test.py --rtl-only --build $(FINAL_TEST_BUILD)
