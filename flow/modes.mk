# Timing of the flow's checkpoints by sign-off mode
# Included after flow/flow.mk and flow/backend.mk, whose folders, settings and flow_run it uses.

.PHONY: modes-port modes-top

MODE_STAGES := 4_place 5_2_cts 5_3_route 5_4_eco 6_final
MODE_EXTRACTED := 5_3_route 5_4_eco 6_final

# Report of one checkpoint in the func and shift modes
# $(1) folder, $(2) checkpoint stem, $(3) settings files, $(4) constraints, $(5) block views
define mode_report
$(1)/$(2)_modes.inputs: $(1)/$(2).odb $(5) FORCE
	@flow/scripts/stamp.sh $$@ $(1)/$(2).odb $(if $(filter $(2),$(MODE_EXTRACTED)),$(1)/$(2).spef) $(5) \
	  $(FLOW_COMMON) $(FLOW_SESSION) $(3) flow/scripts/mode_report.tcl $(4)

$(1)/reports/$(2)_modes.rpt: $(1)/$(2)_modes.inputs
	$$(call flow_run,$(1),$(2)_modes,$(3),env MODE_CHECKPOINT=$(2).odb $(OPENROAD_RUN) flow/scripts/mode_report.tcl)
	@cat $$@
endef

TOP_MODE_SDC := constraints/mstb.sdc constraints/mstb_scan_func.sdc
TOP_PLACE_VIEWS := $(PORT_DIR)/place_views/mstb_port.lef $(PORT_DIR)/place_views/mstb_port_ss.lib

$(eval $(call mode_report,$(PORT_DIR),4_place,$(PORT_PLACE),$(PORT_SDC),))
$(eval $(call mode_report,$(TOP_DIR),4_place,$(TOP_PLACE),$(TOP_MODE_SDC),$(TOP_PLACE_VIEWS)))
$(foreach stage,$(filter-out 4_place,$(MODE_STAGES)), \
  $(eval $(call mode_report,$(PORT_DIR),$(stage),$(PORT_BACKEND),$(PORT_SDC),)) \
  $(eval $(call mode_report,$(TOP_DIR),$(stage),$(TOP_BACKEND),$(TOP_MODE_SDC),$(TOP_BLOCK_INPUTS))))

# Report the checkpoints that a level has; none at all is an error
PORT_MODE_REPORTS := $(foreach stage,$(MODE_STAGES), \
  $(if $(wildcard $(PORT_DIR)/$(stage).odb),$(PORT_DIR)/reports/$(stage)_modes.rpt))
TOP_MODE_REPORTS := $(foreach stage,$(MODE_STAGES), \
  $(if $(wildcard $(TOP_DIR)/$(stage).odb),$(TOP_DIR)/reports/$(stage)_modes.rpt))

modes-port: $(PORT_MODE_REPORTS)
	@test -n "$(strip $^)" || { echo "modes: no checkpoint in $(PORT_DIR)"; exit 1; }

modes-top: $(TOP_MODE_REPORTS)
	@test -n "$(strip $^)" || { echo "modes: no checkpoint in $(TOP_DIR)"; exit 1; }
