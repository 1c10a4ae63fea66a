# Hand-off views of both levels
# Included after flow/backend.mk, whose final databases and partition views it reads.

VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
PORT_VIEWS_DIR := $(VIEWS_DIR)/mstb_port
TOP_VIEWS_DIR := $(VIEWS_DIR)/mstb

# SDC files of each mode
PORT_MODE_SDC_func := constraints/mstb_port.sdc
PORT_MODE_SDC_shift := constraints/mstb_port.sdc
TOP_MODE_SDC_func := constraints/mstb.sdc constraints/mstb_scan_func.sdc
TOP_MODE_SDC_shift := constraints/mstb.sdc

# Views of a level: $(1) folder, $(2) design
view_files = $(1)/$(2).gds $(1)/$(2).lef $(1)/$(2).v \
  $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(corner).lib) \
  $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(1)/$(2)_$(mode).sdc)

PORT_HANDOFF := $(call view_files,$(PORT_VIEWS_DIR),mstb_port)
TOP_HANDOFF := $(call view_files,$(TOP_VIEWS_DIR),mstb)

.PHONY: views views-port-handoff views-top views-test

views: $(VIEWS_DIR)/manifest.txt
views-port-handoff: $(PORT_HANDOFF)
views-top: $(TOP_HANDOFF)

# Copy a view as a new file: the flow rewrites its own files in place, which
# would change a hard link too
define copy_view
	@mkdir -p $(@D)
	rm -f $@ && cp $< $@
endef

# Partition: the back end's views, its stream and one SPEF a corner
$(PORT_VIEWS_DIR)/mstb_port.lef $(PORT_VIEWS_DIR)/mstb_port.v \
  $(foreach corner,$(VIEW_CORNERS),$(PORT_VIEWS_DIR)/mstb_port_$(corner).lib): \
  $(PORT_VIEWS_DIR)/%: $(PORT_DIR)/%
	$(copy_view)

$(PORT_VIEWS_DIR)/mstb_port.gds: $(PORT_DIR)/6_final.gds
	$(copy_view)

# The platform has one set of extraction rules, so every corner's SPEF is
# the final extraction under the corner's name
$(foreach corner,$(VIEW_CORNERS),$(PORT_VIEWS_DIR)/mstb_port_$(corner).spef): $(PORT_DIR)/mstb_port.spef
	$(copy_view)

# Partition constraints of each mode
$(VIEWS_DIR)/mstb_port.sdc.inputs: $(PORT_DIR)/6_final.odb FORCE
	@flow/scripts/stamp.sh $@ $(PORT_DIR)/6_final.odb $(PORT_DIR)/6_final.spef $(FLOW_COMMON) \
	  $(FLOW_SESSION) $(PORT_BACKEND) flow/scripts/handoff.tcl $(PORT_SDC)

$(foreach mode,$(VIEW_MODES),$(PORT_VIEWS_DIR)/mstb_port_$(mode).sdc): \
  $(PORT_VIEWS_DIR)/mstb_port_%.sdc: $(VIEWS_DIR)/mstb_port.sdc.inputs
	$(call flow_run,$(PORT_VIEWS_DIR),sdc_$*,$(PORT_BACKEND),env FLOW_OUT=$(PORT_DIR) VIEWS_OUT=$(PORT_VIEWS_DIR) VIEW_MODE=$* VIEW_SDC="$(PORT_MODE_SDC_$*)" $(OPENROAD_RUN) flow/scripts/handoff.tcl)

# Top: its stream and one SPEF a corner, as for the partition
$(TOP_VIEWS_DIR)/mstb.gds: $(TOP_DIR)/6_final.gds
	$(copy_view)

$(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS_DIR)/mstb_$(corner).spef): $(TOP_DIR)/6_final.odb
	@mkdir -p $(@D)
	rm -f $@ && cp $(TOP_DIR)/6_final.spef $@

# Top views that OpenROAD writes, each in a session of its own and one
# session at a time, since each holds the whole routed top
TOP_VIEW_INPUTS := $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(PORT_DIR)/mstb_port.lef \
  $(foreach corner,$(VIEW_CORNERS),$(PORT_DIR)/mstb_port_$(corner).lib) $(FLOW_COMMON) $(FLOW_SESSION) \
  $(TOP_BACKEND)
TOP_VIEW_RUN := env FLOW_OUT=$(TOP_DIR) VIEWS_OUT=$(TOP_VIEWS_DIR)

$(VIEWS_DIR)/mstb.inputs: $(TOP_DIR)/6_final.odb $(PORT_VIEWS) FORCE
	@flow/scripts/stamp.sh $@ $(TOP_VIEW_INPUTS) flow/scripts/views_top.tcl \
	  flow/scripts/timing_view_sdc.py constraints/mstb.sdc

$(VIEWS_DIR)/mstb.sdc.inputs: $(TOP_DIR)/6_final.odb $(PORT_VIEWS) FORCE
	@flow/scripts/stamp.sh $@ $(TOP_VIEW_INPUTS) flow/scripts/handoff.tcl $(TOP_MODE_SDC_func)

$(TOP_VIEWS_DIR)/mstb.lef: $(VIEWS_DIR)/mstb.inputs
	$(call flow_run,$(TOP_VIEWS_DIR),abstract,$(TOP_BACKEND),$(TOP_VIEW_RUN) $(OPENROAD_RUN) flow/scripts/views_top.tcl)

$(TOP_VIEWS_DIR)/mstb.v: $(TOP_VIEWS_DIR)/mstb.lef
	@test -f $@ || { echo "views: $@ missing after the abstract"; exit 1; }

# The timing models read the SDC with the clock ports undriven
$(VIEWS_DIR)/mstb_timing_view.sdc: $(VIEWS_DIR)/mstb.inputs
	python3 flow/scripts/timing_view_sdc.py constraints/mstb.sdc $@

# Timing model of one corner: $(1) corner, $(2) the session before it
define top_timing_view
$(TOP_VIEWS_DIR)/mstb_$(1).lib: $(VIEWS_DIR)/mstb.inputs $(VIEWS_DIR)/mstb_timing_view.sdc | $(2)
	$$(call flow_run,$(TOP_VIEWS_DIR),timing_$(1),$(TOP_BACKEND),$(TOP_VIEW_RUN) VIEW_CORNER=$(1) VIEW_SDC=$(VIEWS_DIR)/mstb_timing_view.sdc $(OPENROAD_RUN) flow/scripts/views_top.tcl)
endef

$(eval $(call top_timing_view,ss,$(TOP_VIEWS_DIR)/mstb.lef))
$(eval $(call top_timing_view,tt,$(TOP_VIEWS_DIR)/mstb_ss.lib))
$(eval $(call top_timing_view,ff,$(TOP_VIEWS_DIR)/mstb_tt.lib))

# Constraints of one mode: $(1) mode, $(2) the session before it
define top_mode_view
$(TOP_VIEWS_DIR)/mstb_$(1).sdc: $(VIEWS_DIR)/mstb.sdc.inputs | $(2)
	$$(call flow_run,$(TOP_VIEWS_DIR),sdc_$(1),$(TOP_BACKEND),$(TOP_VIEW_RUN) VIEW_MODE=$(1) VIEW_SDC="$(TOP_MODE_SDC_$(1))" $(OPENROAD_RUN) flow/scripts/handoff.tcl)
endef

$(eval $(call top_mode_view,func,$(TOP_VIEWS_DIR)/mstb_ff.lib))
$(eval $(call top_mode_view,shift,$(TOP_VIEWS_DIR)/mstb_func.sdc))

# Manifest of every view, written again on each run, since the checkout's
# state can change while the views do not
$(VIEWS_DIR)/manifest.txt: $(PORT_HANDOFF) $(TOP_HANDOFF) flow/scripts/views_manifest.py FORCE
	python3 flow/scripts/views_manifest.py $(VIEWS_DIR) --level mstb_port --level mstb \
	  --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) \
	  --source mstb_port=$(PORT_DIR)/6_final.odb --source mstb=$(TOP_DIR)/6_final.odb \
	  --spef-rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The scripts' own tests, on the cases in tests/cases
views-test:
	tests/views/views_scripts_test.sh
