# Partition port budgets from the routed top

BUDGETS_BUILD ?= build/verify/budgets
BUDGETS_TOP_DIR ?= build/mstb
BUDGETS_PORT_DIR ?= build/mstb_port
BUDGETS_TOP_NETLIST ?= $(BUDGETS_TOP_DIR)/6_final.v
BUDGETS_TOP_SPEF ?= $(BUDGETS_TOP_DIR)/6_final.spef
BUDGETS_PORT_NETLIST ?= $(BUDGETS_PORT_DIR)/6_final.v
BUDGETS_PORT_SPEF ?= $(BUDGETS_PORT_DIR)/6_final.spef
BUDGETS_MACRO_LIBS ?= build/lib/fakeregfile_128x64.lib build/lib/fakeram7_256x32.lib
BUDGETS_THREADS ?= 2
BUDGETS_TIME_LIMIT ?= 1h

# Each top session needs this much free memory (GB) before it starts, and
# waits up to BUDGETS_MEMORY_WAIT seconds for it
BUDGETS_FREE_GB ?= 12
BUDGETS_MEMORY_WAIT ?= 1800

# Name of the run in the generated files: the folder above the top's
BUDGETS_RUN ?= $(notdir $(abspath $(BUDGETS_TOP_DIR)/..))

.PHONY: port-budgets port-budgets-top port-budgets-test

# Time the top in each mode and corner, one session at a time, then derive,
# write and check the budgets on the partition alone
port-budgets: port-budgets-top
	python3 scripts/port_budgets.py --build $(BUDGETS_BUILD) --run "$(BUDGETS_RUN)" \
	  --top-netlist $(BUDGETS_TOP_NETLIST) --top-spef $(BUDGETS_TOP_SPEF) --port-dir $(BUDGETS_PORT_DIR) \
	  --port-netlist $(BUDGETS_PORT_NETLIST) --port-spef $(BUDGETS_PORT_SPEF) \
	  --macro-libs "$(BUDGETS_MACRO_LIBS)" --threads $(BUDGETS_THREADS) --time-limit $(BUDGETS_TIME_LIMIT) \
	  --constraints constraints/mstb_port_budgets.tcl --doc doc/integration.rst

# Make only the SRAM Liberty copies that are missing
port-budgets-top: $(filter-out $(wildcard $(BUDGETS_MACRO_LIBS)),$(BUDGETS_MACRO_LIBS))
	@mkdir -p $(BUDGETS_BUILD)
	@for mode in func shift; do \
	  for corner in ss ff; do \
	    waited=0; \
	    until [ $$(free -g | awk '/^Mem:/ {print $$4}') -ge $(BUDGETS_FREE_GB) ]; do \
	      if [ $$waited -ge $(BUDGETS_MEMORY_WAIT) ]; then \
	        echo "port-budgets: FAIL (less than $(BUDGETS_FREE_GB) GB free after $$waited s)"; exit 1; \
	      fi; \
	      echo "port-budgets: waiting for $(BUDGETS_FREE_GB) GB free"; sleep 60; waited=$$((waited + 60)); \
	    done; \
	    log=$(BUDGETS_BUILD)/top_$${mode}_$${corner}.log; \
	    echo "port-budgets: top, $$mode at $$corner, log $$log"; \
	    BUDGET_LEVEL=top BUDGET_MODE=$$mode BUDGET_CORNER=$$corner \
	    BUDGET_RESULT=$(BUDGETS_BUILD)/top_$${mode}_$${corner}.tsv BUDGET_THREADS=$(BUDGETS_THREADS) \
	    BUDGET_TOP_NETLIST=$(BUDGETS_TOP_NETLIST) BUDGET_TOP_SPEF=$(BUDGETS_TOP_SPEF) \
	    BUDGET_PORT_DIR=$(BUDGETS_PORT_DIR) BUDGET_MACRO_LIBS="$(BUDGETS_MACRO_LIBS)" \
	      timeout $(BUDGETS_TIME_LIMIT) sta -no_splash -exit scripts/port_budgets.tcl > $$log 2>&1; \
	    code=$$?; \
	    grep -q '^port_budgets: PASS' $$log || [ $$code -ne 0 ] || code=1; \
	    grep '^port_budgets:' $$log; \
	    if [ $$code -ne 0 ]; then \
	      grep -q '^port_budgets: FAIL' $$log || tail -n 3 $$log; \
	      echo "port-budgets: FAIL (top, $$mode, $$corner, exit code $$code)"; exit 1; \
	    fi; \
	  done; \
	done

# The script's own test on the bad inputs in tests/cases
port-budgets-test:
	BUDGETS_PORT_DIR=$(BUDGETS_PORT_DIR) bash tests/budgets/port_budgets_test.sh
