# Verification scripts beside sign-off

VERIFY_BUILD ?= build/verify
VERIFY_TIME_LIMIT ?= 2h
VERIFY_PORT_DIR ?= build/mstb_port
VERIFY_TOP_DIR ?= build/mstb
VERIFY_PORT_NETLIST ?= $(VERIFY_PORT_DIR)/6_final.v
VERIFY_TOP_NETLIST ?= $(VERIFY_TOP_DIR)/6_final.v
VERIFY_PORT_SPEF ?= $(VERIFY_PORT_DIR)/6_final.spef
VERIFY_TOP_SPEF ?= $(VERIFY_TOP_DIR)/6_final.spef
VERIFY_PORT_CHAINS ?= $(VERIFY_PORT_DIR)/scan_chains.txt
VERIFY_TOP_CHAINS ?= $(VERIFY_TOP_DIR)/scan_chains.txt
VERIFY_TOP_DB ?= $(VERIFY_TOP_DIR)/6_final.odb
VERIFY_MACRO_LIBS ?= build/lib/fakeregfile_128x64.lib build/lib/fakeram7_256x32.lib
VERIFY_NETLIST_FRAMES ?= 8
VERIFY_NETLISTS := --netlist $(VERIFY_TOP_NETLIST) --netlist $(VERIFY_PORT_NETLIST)
VERIFY_PATHS ?= $(VERIFY_BUILD)/flat_timing/worst_paths.txt

.PHONY: verify xcheck xcheck-rtl xcheck-netlist latency latency-rtl latency-netlist \
  scan-shift scan-shift-port scan-shift-top scan-paths flat-timing flat-timing-test path-excerpt-test bus-plan bus-plan-test

verify: xcheck latency scan-shift scan-paths flat-timing flat-timing-test path-excerpt-test bus-plan bus-plan-test \
  drop-top-final drop-sum

# Four-state reset check
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	python3 scripts/reset_xcheck.py --build $(VERIFY_BUILD)/xcheck

# Time limit in seconds of each netlist tool run
VERIFY_NETLIST_TIMEOUT ?= 1500

xcheck-netlist:
	python3 scripts/reset_xcheck.py --build $(VERIFY_BUILD)/xcheck --timeout $(VERIFY_NETLIST_TIMEOUT) $(VERIFY_NETLISTS)

# Payload bus and RS correction latencies
latency: latency-rtl latency-netlist

latency-rtl:
	python3 scripts/latency_probe.py --build $(VERIFY_BUILD)/latency

latency-netlist:
	python3 scripts/latency_probe.py --build $(VERIFY_BUILD)/latency --frames $(VERIFY_NETLIST_FRAMES) \
	  --timeout $(VERIFY_NETLIST_TIMEOUT) $(VERIFY_NETLISTS)

# Scan shift through every chain of both levels
scan-shift: scan-shift-port scan-shift-top

scan-shift-port:
	python3 scripts/scan_shift.py --build $(VERIFY_BUILD)/scan --level port \
	  --netlist $(VERIFY_PORT_NETLIST) --chains $(VERIFY_PORT_CHAINS)

scan-shift-top:
	python3 scripts/scan_shift.py --build $(VERIFY_BUILD)/scan --level top $(VERIFY_NETLISTS) \
	  --chains $(VERIFY_TOP_CHAINS) --port-chains $(VERIFY_PORT_CHAINS)

# Flat timing, one session for each mode and corner. Each session writes its
# worst setup and hold paths, and the target joins the four excerpts
flat-timing: $(VERIFY_MACRO_LIBS)
	@mkdir -p $(VERIFY_BUILD)/flat_timing
	@rm -f $(VERIFY_PATHS)
	@status=0; excerpts=""; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    log=$(VERIFY_BUILD)/flat_timing/$${mode}_$${corner}.log; \
	    paths=$(VERIFY_BUILD)/flat_timing/$${mode}_$${corner}_paths.txt; \
	    rm -f $$paths; \
	    echo "flat-timing: $$mode at $$corner, log $$log"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_NETLIST=$(VERIFY_TOP_NETLIST) \
	    FLAT_PORT_NETLIST=$(VERIFY_PORT_NETLIST) FLAT_TOP_SPEF=$(VERIFY_TOP_SPEF) \
	    FLAT_PORT_SPEF=$(VERIFY_PORT_SPEF) FLAT_MACRO_LIBS="$(VERIFY_MACRO_LIBS)" FLAT_PATHS_FILE=$$paths \
	      timeout $(VERIFY_TIME_LIMIT) sta -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1; \
	    code=$$?; \
	    grep -q '^flat_timing: PASS' $$log || [ $$code -ne 0 ] || code=1; \
	    grep -E '^(flat_timing:|partition |u_port[0-3] )' $$log; \
	    if [ $$code -ne 0 ]; then \
	      grep -q '^flat_timing: FAIL' $$log || tail -n 3 $$log; \
	      echo "flat-timing: FAIL ($$mode, $$corner, exit code $$code)"; \
	      status=1; \
	    fi; \
	    count=$$(grep -cE "^$$mode $${corner^^} (setup|hold): slack " $$paths 2>/dev/null); \
	    if [ "$${count:-0}" -ne 2 ]; then \
	      echo "flat-timing: FAIL ($$mode, $$corner, $${count:-0} of 2 worst paths in $$paths)"; \
	      status=1; excerpts=incomplete; \
	    elif [ "$$excerpts" != incomplete ]; then \
	      excerpts="$$excerpts $$paths"; \
	    fi; \
	  done; \
	done; \
	if [ "$$excerpts" != incomplete ]; then \
	  ( set -e; \
	    echo "Worst setup and hold paths of the flat timing, func and shift at SS and FF"; \
	    for input in $(VERIFY_TOP_NETLIST) $(VERIFY_TOP_SPEF) $(VERIFY_PORT_NETLIST) $(VERIFY_PORT_SPEF); do \
	      hash=$$(sha256sum < $$input); \
	      echo "Read $$input, sha256 $${hash:0:16}"; \
	    done; \
	    echo; cat $$excerpts ) > $(VERIFY_PATHS) && \
	  echo "flat-timing: 8 worst paths in $(VERIFY_PATHS)" || \
	  { echo "flat-timing: FAIL (cannot write $(VERIFY_PATHS))"; rm -f $(VERIFY_PATHS); status=1; }; \
	fi; \
	if [ $$status -eq 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; fi; \
	exit $$status

# Flat timing must fail on a tightened port budget
flat-timing-test: $(VERIFY_MACRO_LIBS)
	@mkdir -p $(VERIFY_BUILD)/flat_timing
	FLAT_TOP_NETLIST=$(VERIFY_TOP_NETLIST) FLAT_PORT_NETLIST=$(VERIFY_PORT_NETLIST) FLAT_TOP_SPEF=$(VERIFY_TOP_SPEF) \
	  FLAT_PORT_SPEF=$(VERIFY_PORT_SPEF) FLAT_MACRO_LIBS="$(VERIFY_MACRO_LIBS)" \
	  FLAT_TEST_LOG=$(VERIFY_BUILD)/flat_timing/tight_budget.log FLAT_TEST_TIME_LIMIT=$(VERIFY_TIME_LIMIT) \
	  bash tests/flat_timing/tight_budget.sh

# Path excerpt on a small netlist, which must refuse a short path and an unwritable file
path-excerpt-test:
	bash tests/flat_timing/path_excerpt.sh

# Routed buses against the bus plan, written into the specification when they match
VERIFY_RUN ?=

bus-plan:
	timeout $(VERIFY_TIME_LIMIT) openroad -python -no_splash -exit scripts/bus_plan.py --db $(VERIFY_TOP_DB) \
	  --spec doc/specification.rst --run "$(VERIFY_RUN)"

bus-plan-test:
	timeout $(VERIFY_TIME_LIMIT) bash tests/bus_plan/bad_plan.sh $(VERIFY_TOP_DB) $(VERIFY_BUILD)/bus_plan_test

# Scan data reach only scan inputs that scan_en selects, which the func
# mode's setup exception on scan ports rests on
scan-paths: $(VERIFY_MACRO_LIBS)
	SCAN_PATHS_TOP=mstb_port SCAN_PATHS_NETLIST=$(VERIFY_PORT_NETLIST) SCAN_PATHS_LIBS="$(VERIFY_MACRO_LIBS)" \
	  timeout $(VERIFY_TIME_LIMIT) sta -no_splash -exit scripts/scan_paths.tcl 2>&1 | grep '^scan_paths:'; \
	  test $${PIPESTATUS[0]} -eq 0
	SCAN_PATHS_TOP=mstb SCAN_PATHS_NETLIST=$(VERIFY_TOP_NETLIST) \
	  SCAN_PATHS_LIBS="$(VERIFY_MACRO_LIBS) $(VERIFY_PORT_DIR)/mstb_port_ss.lib" \
	  timeout $(VERIFY_TIME_LIMIT) sta -no_splash -exit scripts/scan_paths.tcl 2>&1 | grep '^scan_paths:'; \
	  test $${PIPESTATUS[0]} -eq 0
