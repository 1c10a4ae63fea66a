# Release 1.1: release 1.0's routed top with a functional ECO
# The release 1.1 build, kept for reference and included by no makefile of
# this checkout: the partition and the start of the top come from release
# 1.0's own flow, run on commit 062e951's files in a folder of the build,
# and the top then takes the new RTL's cones by ECO. It ran as included
# after flow/backend.mk at commit 5c966bc, with TOP_START unset.

ifneq ($(TOP_START),full)

RELEASE_COMMIT := 062e95100463fac2fb553f044d0c0eb7a40f9835
RELEASE_DIR := $(FLOW_BUILD)/release
RELEASE_SRC := $(RELEASE_DIR)/src
RELEASE_BUILD := $(RELEASE_SRC)/build
ECO_REGISTERS := flow/settings/eco_mstb.txt

# Files of release 1.0 that this build reads
RELEASE_PORT_FILES := 6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef scan_chains.txt \
  mstb_port.lef mstb_port.v mstb_port.spef mstb_port_ss.lib mstb_port_tt.lib mstb_port_ff.lib
RELEASE_TOP_FILES := 6_final.odb 6_final.spef 3_pdn.odb scan_chains.txt

.PHONY: release-build

# Export release 1.0's committed files; a new commit starts afresh
$(RELEASE_DIR)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo $(RELEASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(RELEASE_SRC)/Makefile: $(RELEASE_DIR)/commit.txt
	@echo "release: exporting commit $(RELEASE_COMMIT)"
	rm -rf $(RELEASE_SRC)
	mkdir -p $(RELEASE_SRC)
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_SRC)
	touch $@

# Build the release's partition and top with its own flow, link its
# partition in as this build's, and stamp what this build reads
$(RELEASE_DIR)/built.txt: $(RELEASE_SRC)/Makefile FORCE
	@echo "release: building release 1.0 in $(RELEASE_SRC)"
	$(MAKE) --no-print-directory -C $(RELEASE_SRC) FLOW_BUILD=build FLOW_THREADS=$(FLOW_THREADS) \
	  THREADS=$(THREADS) final-top views-port
	@if [ -e $(PORT_DIR) ] && [ ! -L $(PORT_DIR) ]; then \
	  echo "release: $(PORT_DIR) holds a partition of this checkout's flow; remove it first"; exit 1; \
	fi
	ln -sfn release/src/build/mstb_port $(PORT_DIR)
	@flow/scripts/stamp.sh $@ $(addprefix $(RELEASE_BUILD)/mstb_port/,$(RELEASE_PORT_FILES)) \
	  $(addprefix $(RELEASE_BUILD)/mstb/,$(RELEASE_TOP_FILES))

release-build: $(RELEASE_DIR)/built.txt

# The partition is release 1.0's, unchanged
$(addprefix $(PORT_DIR)/,$(RELEASE_PORT_FILES)): $(RELEASE_DIR)/built.txt
	@test -f $@ || { echo "release: $@ missing after the release build"; exit 1; }

# The partition's drop is fed from the release top's grid, which the ECO
# leaves as it is
PORT_DROP_GRID := $(RELEASE_BUILD)/mstb/3_pdn.odb
$(PORT_DROP_GRID): $(RELEASE_DIR)/built.txt
	@test -f $@ || { echo "release: $@ missing after the release build"; exit 1; }

# Start: the release's final top, its extraction and its scan chains
$(TOP_DIR)/start.inputs: $(RELEASE_DIR)/built.txt FORCE
	@flow/scripts/stamp.sh $@ $(addprefix $(RELEASE_BUILD)/mstb/,6_final.odb 6_final.spef scan_chains.txt)

$(TOP_DIR)/start.odb: $(TOP_DIR)/start.inputs
	cp $(RELEASE_BUILD)/mstb/6_final.odb $@.new
	cp $(RELEASE_BUILD)/mstb/6_final.spef $(TOP_DIR)/start.spef
	cp $(RELEASE_BUILD)/mstb/scan_chains.txt $(TOP_DIR)/scan_chains.txt
	mv $@.new $@

$(TOP_DIR)/scan_chains.txt $(TOP_DIR)/start.spef: $(TOP_DIR)/start.odb
	@test -f $@ || { echo "release: $@ missing after the start"; exit 1; }

# The new RTL's netlist as a database
$(TOP_DIR)/link.inputs: $(TOP_DIR)/1_synth.v $(PORT_DIR)/mstb_port.lef FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/1_synth.v $(PORT_DIR)/mstb_port.lef $(FLOW_COMMON) \
	  $(FLOW_SESSION) $(TOP_BACKEND) flow/scripts/eco_link.tcl

$(TOP_DIR)/7_0_synth.odb: $(TOP_DIR)/link.inputs
	$(call flow_run,$(TOP_DIR),7_0_link,$(TOP_BACKEND),$(OPENROAD_RUN) flow/scripts/eco_link.tcl)

# The patch: the named registers' cones from the new netlist, as edits
$(TOP_DIR)/patch.inputs: $(TOP_DIR)/start.odb $(TOP_DIR)/7_0_synth.odb FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/start.odb $(TOP_DIR)/7_0_synth.odb $(ECO_REGISTERS) \
	  flow/scripts/eco_patch.py

$(TOP_DIR)/reports/7_patch.tcl: $(TOP_DIR)/patch.inputs
	$(call flow_run,$(TOP_DIR),7_patch,$(TOP_BACKEND),$(OPENROAD) -python -no_splash -exit \
	  flow/scripts/eco_patch.py --start $(TOP_DIR)/start.odb --synth $(TOP_DIR)/7_0_synth.odb \
	  --registers $(ECO_REGISTERS) --tag eco11 --tcl $@ --report $(TOP_DIR)/reports/7_patch.txt)

# Place, route and repair the patch on the start
$(TOP_DIR)/eco_functional.inputs: $(TOP_DIR)/reports/7_patch.tcl $(TOP_DIR)/start.spef \
  $(TOP_BLOCK_INPUTS) FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/start.odb $(TOP_DIR)/start.spef $(TOP_DIR)/reports/7_patch.tcl \
	  $(TOP_BLOCK_INPUTS) $(FLOW_COMMON) $(FLOW_SESSION) $(TOP_BACKEND) \
	  flow/scripts/eco_functional.tcl flow/scripts/eco_run.sh constraints/mstb.sdc

$(TOP_DIR)/7_1_patch.odb: $(TOP_DIR)/eco_functional.inputs
	$(call flow_run,$(TOP_DIR),7_1_patch,$(TOP_BACKEND),flow/scripts/eco_run.sh $(OPENROAD_RUN) flow/scripts/eco_functional.tcl)

# Final checkpoint, netlist and extraction, then the stream
$(TOP_DIR)/finish.inputs: $(TOP_DIR)/7_1_patch.odb $(TOP_BLOCK_INPUTS) FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/7_1_patch.odb $(TOP_BLOCK_INPUTS) $(FLOW_COMMON) $(FLOW_SESSION) \
	  $(TOP_BACKEND) flow/scripts/finish.tcl constraints/mstb.sdc

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/finish.inputs
	$(call flow_run,$(TOP_DIR),6_final,$(TOP_BACKEND),env FINISH_INPUT=7_1_patch.odb $(OPENROAD_RUN) flow/scripts/finish.tcl)

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final.sources: $(TOP_DIR)/6_final.odb
	@test -f $@ || { echo "flow: $@ missing after the final checkpoint"; exit 1; }

$(TOP_DIR)/gds.inputs: $(TOP_DIR)/6_final.odb $(PORT_DIR)/6_final.gds FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.sources \
	  $(PORT_DIR)/6_final.gds flow/scripts/gds.py

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/gds.inputs
	$(call flow_run,$(TOP_DIR),6_gds,$(TOP_BACKEND),env FLOW_HOME=$(FLOW_HOME) $(KLAYOUT) -b -r flow/scripts/gds.py -rd level=$(TOP_DIR) -rd design=mstb)

endif
