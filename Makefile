# smew-mstb build

SHELL := /bin/bash
.DELETE_ON_ERROR:
export TMPDIR ?= /tmp
BUILD := build
THREADS ?= 8

.PHONY: all ci rtl-lint cases-check signoff-ci floorplan-check signoff

all: place-port place-top

include flow/flow.mk
-include flow/backend.mk
-include flow/views.mk
-include flow/drop.mk
-include model/model.mk
-include scripts/verify.mk

# RTL lint
rtl-lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  --top-module mstb $(shell python3 scripts/design_files.py design.json) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

# Reference model vectors
cases-check:
	python3 model/make_cases.py --check

# Quick sign-off groups run in CI
signoff-ci:
	signoff run signoff/mstb_port.toml --only lock,design,bench --out $(BUILD)/signoff/ci_port
	signoff run signoff/mstb.toml --only lock,design,bench --out $(BUILD)/signoff/ci_top

# The test command: what CI runs
ci:
	scripts/ci_steps.sh scripts/ci_steps.txt

# Floorplan and scan check of the placed partition
floorplan-check: place-port
	openroad -python -no_splash -exit scripts/check_floorplan.py mstb_port build/mstb_port/4_place.odb flow/settings/place_mstb_port.tcl

# SRAM Liberty copies without placeholder internal power
MACRO_LIBS := build/lib/fakeregfile_128x64.lib build/lib/fakeram7_256x32.lib
macro-libs: $(MACRO_LIBS)

build/lib/%.lib: scripts/macro_liberty.py
	python3 scripts/macro_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# Full sign-off: both levels to GDS with their ECOs, the command on each
# level, then the project's own checks. Every step runs, and the target
# fails at the end if any did
SIGNOFF_OUT := $(BUILD)/signoff/full
signoff: backend-port views-port backend-top views
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	for level in mstb_port mstb; do \
	  echo "signoff: $$level"; \
	  signoff run signoff/$$level.toml -j $(THREADS) --out $(SIGNOFF_OUT)/$$level \
	    2>&1 | tee $(SIGNOFF_OUT)/$$level.log | tail -n 40; \
	  grep -q 'SIGNOFF PASS' $(SIGNOFF_OUT)/$$level.log || status=1; \
	done; \
	$(MAKE) --no-print-directory verify || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: every level and check passed"; \
	else echo "signoff: FAIL, see $(SIGNOFF_OUT)"; fi; \
	exit $$status
