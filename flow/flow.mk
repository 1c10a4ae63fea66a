# Physical design flow: synthesis to placement for the partition and the top

FLOW_BUILD ?= build
FLOW_THREADS ?= 8
FLOW_TIME_LIMIT ?= 3h
YOSYS ?= yosys
OPENROAD ?= openroad

PORT_DIR := $(FLOW_BUILD)/mstb_port
TOP_DIR := $(FLOW_BUILD)/mstb

# RTL of each level, package first; the top reads the partition's RTL too,
# since its ports come from elaborating it as a black box
COMMON_RTL := rtl/common/mstb_pkg.sv \
  $(filter-out rtl/common/mstb_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PORT_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/port/*.sv))
TOP_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/spine/*.sv)) $(sort $(wildcard rtl/port/*.sv)) \
  $(wildcard rtl/mstb.sv)

# The partition's constraints source the budgets derived from the top
PORT_SDC := constraints/mstb_port.sdc constraints/mstb_port_budgets.tcl

# Stamped by every stage: a change to the makefile alone reruns nothing
FLOW_COMMON := flow/settings/platform.tcl flow/scripts/stamp.sh
FLOW_SESSION := flow/scripts/session.tcl

# Settings of each stage: the level's own file, then the stage's. Later
# stages read the floorplan's too, so that no stage reads a later one's
PORT_LEVEL := flow/settings/mstb_port.tcl
PORT_SYNTH := $(PORT_LEVEL) flow/settings/synth_mstb_port.tcl
PORT_FLOORPLAN := $(PORT_LEVEL) flow/settings/floorplan_mstb_port.tcl
PORT_PDN := $(PORT_FLOORPLAN) flow/settings/pdn_mstb_port.tcl
PORT_PLACE := $(PORT_FLOORPLAN) flow/settings/place_mstb_port.tcl
TOP_LEVEL := flow/settings/mstb.tcl
TOP_SYNTH := $(TOP_LEVEL) flow/settings/synth_mstb.tcl
TOP_FLOORPLAN := $(TOP_LEVEL) flow/settings/floorplan_mstb.tcl
TOP_PDN := $(TOP_FLOORPLAN) flow/settings/pdn_mstb.tcl
TOP_PLACE := $(TOP_FLOORPLAN) flow/settings/place_mstb.tcl

# Run a tool with a time limit, logging to the level's folder
# $(1) level folder, $(2) stage, $(3) settings files, $(4) command
define flow_run
	@mkdir -p $(1)/logs
	@echo "flow: $(2) in $(1)"
	FLOW_SETTINGS="$(3)" FLOW_OUT=$(1) FLOW_THREADS=$(FLOW_THREADS) RTL_FILES="$(RTL_FILES)" \
	  timeout $(FLOW_TIME_LIMIT) $(4) > $(1)/logs/$(2).log 2>&1 || \
	  { echo "flow: $(2) failed, see $(1)/logs/$(2).log"; tail -20 $(1)/logs/$(2).log; exit 1; }
endef

OPENROAD_RUN := $(OPENROAD) -no_splash -no_init -exit

# Picture of a placed level: build/LEVEL/reports/4_place.png
# $(1) level folder, $(2) settings files
define flow_image
$(1)/image.inputs: $(1)/4_place.odb FORCE
	@flow/scripts/stamp.sh $$@ $(1)/4_place.odb flow/scripts/image.py

$(1)/reports/4_place.png: $(1)/image.inputs
	$$(call flow_run,$(1),4_image,$(2),timeout 10m $(OPENROAD) -python -no_splash -exit flow/scripts/image.py $(1)/4_place.odb $$@)
endef

.PHONY: synth-port floorplan-port pdn-port place-port abstract-port \
  synth-top floorplan-top pdn-top place-top drop-top drop-top-final FORCE

FORCE:

# Partition
synth-port: $(PORT_DIR)/1_synth.v
floorplan-port: $(PORT_DIR)/2_floorplan.odb
pdn-port: $(PORT_DIR)/3_pdn.odb
place-port: $(PORT_DIR)/4_place.odb $(PORT_DIR)/reports/4_place.png
abstract-port: $(PORT_DIR)/place_views/mstb_port.lef

$(PORT_DIR)/synth.inputs: FORCE
	@flow/scripts/stamp.sh $@ $(PORT_RTL) $(FLOW_COMMON) $(PORT_SYNTH) \
	  flow/scripts/synth.tcl flow/scripts/synth_report.py

$(PORT_DIR)/1_synth.v: RTL_FILES = $(PORT_RTL)
$(PORT_DIR)/1_synth.v: $(PORT_DIR)/synth.inputs
	$(call flow_run,$(PORT_DIR),1_synth,$(PORT_SYNTH),$(YOSYS) -c flow/scripts/synth.tcl)
	python3 flow/scripts/synth_report.py $(PORT_DIR)/1_synth.json mstb_port $(PORT_DIR)/reports/synth_units.rpt

$(PORT_DIR)/floorplan.inputs: $(PORT_DIR)/1_synth.v FORCE
	@flow/scripts/stamp.sh $@ $< $(FLOW_COMMON) $(FLOW_SESSION) $(PORT_FLOORPLAN) \
	  flow/scripts/floorplan_port.tcl $(PORT_SDC)

$(PORT_DIR)/2_floorplan.odb: $(PORT_DIR)/floorplan.inputs
	$(call flow_run,$(PORT_DIR),2_floorplan,$(PORT_FLOORPLAN),$(OPENROAD_RUN) flow/scripts/floorplan_port.tcl)

$(PORT_DIR)/pdn.inputs: $(PORT_DIR)/2_floorplan.odb FORCE
	@flow/scripts/stamp.sh $@ $< $(FLOW_COMMON) $(FLOW_SESSION) $(PORT_PDN) \
	  flow/scripts/pdn_port.tcl $(PORT_SDC)

$(PORT_DIR)/3_pdn.odb: $(PORT_DIR)/pdn.inputs
	$(call flow_run,$(PORT_DIR),3_pdn,$(PORT_PDN),$(OPENROAD_RUN) flow/scripts/pdn_port.tcl)

$(PORT_DIR)/place.inputs: $(PORT_DIR)/3_pdn.odb FORCE
	@flow/scripts/stamp.sh $@ $< $(FLOW_COMMON) $(FLOW_SESSION) $(PORT_PLACE) \
	  flow/scripts/place.tcl $(PORT_SDC)

$(PORT_DIR)/4_place.odb: $(PORT_DIR)/place.inputs
	$(call flow_run,$(PORT_DIR),4_place,$(PORT_PLACE),$(OPENROAD_RUN) flow/scripts/place.tcl)

$(eval $(call flow_image,$(PORT_DIR),$(PORT_PLACE)))

# Views of the placed partition for the top's front end; the back end
# writes the routed partition's beside the level's checkpoints
$(PORT_DIR)/abstract.inputs: $(PORT_DIR)/4_place.odb FORCE
	@flow/scripts/stamp.sh $@ $< $(FLOW_COMMON) $(FLOW_SESSION) $(PORT_LEVEL) \
	  flow/scripts/abstract.tcl $(PORT_SDC)

$(PORT_DIR)/place_views/mstb_port.lef: $(PORT_DIR)/abstract.inputs
	$(call flow_run,$(PORT_DIR),4_abstract,$(PORT_LEVEL),$(OPENROAD_RUN) flow/scripts/abstract.tcl)

$(PORT_DIR)/place_views/mstb_port_ss.lib $(PORT_DIR)/place_views/mstb_port_power.tcl: \
  $(PORT_DIR)/place_views/mstb_port.lef
	@test -f $@ || { echo "flow: $@ missing after the abstract"; exit 1; }

# Top, with the partition as a hardened block
synth-top: $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_floorplan.odb
pdn-top: $(TOP_DIR)/3_pdn.odb
place-top: $(TOP_DIR)/4_place.odb $(TOP_DIR)/reports/4_place.png

$(TOP_DIR)/synth.inputs: FORCE
	@flow/scripts/stamp.sh $@ $(TOP_RTL) $(FLOW_COMMON) $(TOP_SYNTH) \
	  flow/scripts/synth.tcl flow/scripts/synth_report.py

$(TOP_DIR)/1_synth.v: RTL_FILES = $(TOP_RTL)
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.inputs
	$(call flow_run,$(TOP_DIR),1_synth,$(TOP_SYNTH),$(YOSYS) -c flow/scripts/synth.tcl)
	python3 flow/scripts/synth_report.py $(TOP_DIR)/1_synth.json mstb $(TOP_DIR)/reports/synth_units.rpt

$(TOP_DIR)/floorplan.inputs: $(TOP_DIR)/1_synth.v $(PORT_DIR)/place_views/mstb_port.lef \
  $(PORT_DIR)/place_views/mstb_port_ss.lib FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/1_synth.v $(PORT_DIR)/place_views/mstb_port.lef \
	  $(PORT_DIR)/place_views/mstb_port_ss.lib $(FLOW_COMMON) $(FLOW_SESSION) $(TOP_FLOORPLAN) \
	  flow/scripts/floorplan_top.tcl constraints/mstb.sdc

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.inputs
	$(call flow_run,$(TOP_DIR),2_floorplan,$(TOP_FLOORPLAN),$(OPENROAD_RUN) flow/scripts/floorplan_top.tcl)

$(TOP_DIR)/pdn.inputs: $(TOP_DIR)/2_floorplan.odb FORCE
	@flow/scripts/stamp.sh $@ $< $(FLOW_COMMON) $(FLOW_SESSION) $(TOP_PDN) \
	  flow/scripts/pdn_top.tcl constraints/mstb.sdc

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/pdn.inputs
	$(call flow_run,$(TOP_DIR),3_pdn,$(TOP_PDN),$(OPENROAD_RUN) flow/scripts/pdn_top.tcl)

$(TOP_DIR)/place.inputs: $(TOP_DIR)/3_pdn.odb FORCE
	@flow/scripts/stamp.sh $@ $< $(PORT_DIR)/place_views/mstb_port_ss.lib $(FLOW_COMMON) \
	  $(FLOW_SESSION) $(TOP_PLACE) flow/scripts/place.tcl constraints/mstb.sdc

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/place.inputs
	$(call flow_run,$(TOP_DIR),4_place,$(TOP_PLACE),$(OPENROAD_RUN) flow/scripts/place.tcl)

$(eval $(call flow_image,$(TOP_DIR),$(TOP_PLACE)))

# Static drop of the placed top against its share of the budget
drop-top: $(TOP_DIR)/reports/drop.rpt

$(TOP_DIR)/drop.inputs: $(TOP_DIR)/4_place.odb FORCE
	@flow/scripts/stamp.sh $@ $< $(PORT_DIR)/place_views/mstb_port_ss.lib \
	  $(PORT_DIR)/place_views/mstb_port_power.tcl $(FLOW_COMMON) $(FLOW_SESSION) $(TOP_PDN) \
	  flow/scripts/pdn_drop.tcl constraints/mstb.sdc

$(TOP_DIR)/reports/drop.rpt: $(TOP_DIR)/drop.inputs
	$(call flow_run,$(TOP_DIR),4_drop,$(TOP_PDN),$(OPENROAD_RUN) flow/scripts/pdn_drop.tcl)

# The same on the final database, with the routed partition's views, whose
# clock pin carries its built tree's input and not the placed block's whole
# clock net; the partitions' power still comes from their placement
TOP_DROP_FINAL := $(TOP_FLOORPLAN) flow/settings/backend_mstb.tcl flow/settings/pdn_mstb.tcl
drop-top-final: $(TOP_DIR)/reports/drop_6_final.rpt

$(TOP_DIR)/drop_final.inputs: $(TOP_DIR)/6_final.odb FORCE
	@flow/scripts/stamp.sh $@ $< $(PORT_DIR)/mstb_port.lef $(PORT_DIR)/mstb_port_ss.lib \
	  $(PORT_DIR)/place_views/mstb_port_power.tcl $(FLOW_COMMON) $(FLOW_SESSION) $(TOP_DROP_FINAL) \
	  flow/scripts/pdn_drop.tcl constraints/mstb.sdc

$(TOP_DIR)/reports/drop_6_final.rpt: $(TOP_DIR)/drop_final.inputs
	$(call flow_run,$(TOP_DIR),6_drop,$(TOP_DROP_FINAL),env DROP_CHECKPOINT=6_final.odb $(OPENROAD_RUN) flow/scripts/pdn_drop.tcl)
