# smew-mstb build

SHELL := /bin/bash
.DELETE_ON_ERROR:
export TMPDIR ?= /tmp
BUILD := build
THREADS ?= 8

.PHONY: all ci rtl-lint cases-check signoff-ci floorplan-check signoff grow-probe

all: place-port place-top

include flow/flow.mk
-include flow/backend.mk
-include flow/views.mk
-include flow/drop.mk
-include flow/modes.mk
-include model/model.mk
-include scripts/verify.mk
-include scripts/budgets.mk

# RTL lint
rtl-lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  --top-module mstb $(shell python3 scripts/design_files.py design.json) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

# The grow run with the probes that steer its epoch changes and measure the
# peak fill of the growing stream (outside CI and sign-off)
GROW_BUILD := $(BUILD)/grow
ICG_MODEL := tests/grow/icg_model.v
grow-probe:
	mkdir -p $(GROW_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mstb_tb -j 4 -Mdir $(GROW_BUILD)/obj \
	  $(shell python3 scripts/design_files.py design.json) sim/*.sv tb/mstb_tb_format.sv tb/mstb_tb_state.sv \
	  tb/mstb_tb_source.sv tb/mstb_tb_sink.sv tb/mstb_tb.sv tests/grow/mstb_tb_probes.sv $(ICG_MODEL) \
	  > $(GROW_BUILD)/build.log 2>&1 || { tail -20 $(GROW_BUILD)/build.log; exit 1; }
	$(GROW_BUILD)/obj/Vmstb_tb +test=grow | tee $(GROW_BUILD)/grow.log | grep -E "FIGURE|BENCH"
	grep -q "BENCH PASS" $(GROW_BUILD)/grow.log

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
# level as soon as its layout is done, the hand-off views, then the
# project's own checks. Every step runs, and the target fails at the end if
# any did. With make -j2 the partition's sign-off runs beside the top's back
# end. Each level's report stays in the command's own folder, where the top's
# levels check reads the partition's
SIGNOFF_OUT := $(BUILD)/signoff
.PHONY: signoff signoff-port signoff-top

define signoff_level
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff: $(1)"
	@signoff run signoff/$(1).toml -j $(THREADS) --out $(SIGNOFF_OUT)/$(1) \
	  > $(SIGNOFF_OUT)/$(1).log 2>&1; tail -n 40 $(SIGNOFF_OUT)/$(1).log
endef

signoff-port: backend-port views-port
	$(call signoff_level,mstb_port)

# The top's levels check and power read the partition's report, so its
# sign-off waits for the partition's
signoff-top: backend-top | signoff-port
	$(call signoff_level,mstb)

signoff: signoff-port signoff-top views
	@status=0; \
	for level in mstb_port mstb; do \
	  grep -q 'SIGNOFF PASS' $(SIGNOFF_OUT)/$$level.log || { echo "signoff: $$level not signed off"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory verify || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: every level and check passed"; \
	else echo "signoff: FAIL, see $(SIGNOFF_OUT)"; fi; \
	exit $$status
