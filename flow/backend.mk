# Physical design flow: scan stitching to GDS and hand-off views
# Included after flow/flow.mk, whose folders, stamps and flow_run it uses.

KLAYOUT ?= klayout

# Settings of the back end: the level's and its floorplan's, then its own
PORT_BACKEND := $(PORT_FLOORPLAN) flow/settings/backend_mstb_port.tcl
TOP_BACKEND := $(TOP_FLOORPLAN) flow/settings/backend_mstb.tcl

# The top's back end reads the routed partition's views and stream
PORT_VIEWS := $(PORT_DIR)/mstb_port.lef $(PORT_DIR)/mstb_port.v $(PORT_DIR)/mstb_port.spef \
  $(foreach corner,ss tt ff,$(PORT_DIR)/mstb_port_$(corner).lib)
TOP_BLOCK_INPUTS := $(PORT_DIR)/mstb_port.lef $(PORT_DIR)/mstb_port_ss.lib $(PORT_DIR)/mstb_port_ff.lib

.PHONY: scan-port cts-port route-port eco-port final-port views-port backend-port \
  scan-top cts-top route-top eco-top final-top backend-top

# One OpenROAD stage of a level
# $(1) folder, $(2) settings files, $(3) constraints, $(4) stage, $(5) checkpoint in,
# $(6) checkpoint out, $(7) script, $(8) further inputs, $(9) command before
# OpenROAD's
define backend_stage
$(1)/$(4).inputs: $(1)/$(5) $(8) FORCE
	@flow/scripts/stamp.sh $$@ $(1)/$(5) $(8) $(FLOW_COMMON) $(FLOW_SESSION) $(2) \
	  flow/scripts/$(7) $(3)

$(1)/$(6): $(1)/$(4).inputs
	$$(call flow_run,$(1),$(basename $(6)),$(2),$(9) $(OPENROAD_RUN) flow/scripts/$(7))
endef

# Stages of a level: scan, tree, route, ECO, final checkpoint and stream
# $(1) folder, $(2) design, $(3) settings files, $(4) constraints, $(5) block views,
# $(6) block streams, $(7) further constraints of the ECO
define backend_level
$(call backend_stage,$(1),$(3),$(4),scan,4_place.odb,5_1_scan.odb,scan_stitch.tcl,$(5))
$(call backend_stage,$(1),$(3),$(4),cts,5_1_scan.odb,5_2_cts.odb,cts.tcl,$(5))
$(call backend_stage,$(1),$(3),$(4),route,5_2_cts.odb,5_3_route.odb,route.tcl,$(5))
$(call backend_stage,$(1),$(3) $(ECO_SETTINGS_$(2)),$(4),eco,5_3_route.odb,5_4_eco.odb,eco.tcl,$(1)/5_3_route.spef flow/scripts/eco_run.sh $(5) $(7),flow/scripts/eco_run.sh)
$(call backend_stage,$(1),$(3),$(4),finish,5_4_eco.odb,6_final.odb,finish.tcl,$(5))

$(1)/5_3_route.spef: $(1)/5_3_route.odb
	@test -f $$@ || { echo "flow: $$@ missing after routing"; exit 1; }

$(1)/gds.inputs: $(1)/6_final.odb $(6) FORCE
	@flow/scripts/stamp.sh $$@ $(1)/6_final.odb $(1)/6_final.def $(1)/6_final.sources $(6) flow/scripts/gds.py

$(1)/6_final.gds: $(1)/gds.inputs
	$$(call flow_run,$(1),6_gds,$(3),env FLOW_HOME=$(FLOW_HOME) $(KLAYOUT) -b -r flow/scripts/gds.py -rd level=$(1) -rd design=$(2))
endef

# A level's own ECO settings, read after its back end's
ECO_SETTINGS_mstb_port := flow/settings/eco_mstb_port.tcl

# Both levels from this checkout's flow
$(eval $(call backend_level,$(PORT_DIR),mstb_port,$(PORT_BACKEND),$(PORT_SDC),,,constraints/mstb_port_eco.sdc))
$(eval $(call backend_level,$(TOP_DIR),mstb,$(TOP_BACKEND),constraints/mstb.sdc,$(TOP_BLOCK_INPUTS),$(PORT_DIR)/6_final.gds,))

scan-port: $(PORT_DIR)/5_1_scan.odb
cts-port: $(PORT_DIR)/5_2_cts.odb
route-port: $(PORT_DIR)/5_3_route.odb
eco-port: $(PORT_DIR)/5_4_eco.odb
final-port: $(PORT_DIR)/6_final.odb $(PORT_DIR)/6_final.gds
views-port: $(PORT_VIEWS)
backend-port: final-port views-port

scan-top: $(TOP_DIR)/5_1_scan.odb
cts-top: $(TOP_DIR)/5_2_cts.odb
route-top: $(TOP_DIR)/5_3_route.odb
eco-top: $(TOP_DIR)/5_4_eco.odb
final-top: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds
backend-top: final-top

# Partition views from the routed block; each corner's timing model in a
# session of its own, so run these without -j
$(PORT_DIR)/views.inputs: $(PORT_DIR)/6_final.odb FORCE
	@flow/scripts/stamp.sh $@ $(PORT_DIR)/6_final.odb $(PORT_DIR)/6_final.spef $(FLOW_COMMON) \
	  $(FLOW_SESSION) $(PORT_BACKEND) flow/scripts/abstract.tcl flow/scripts/views.tcl \
	  $(PORT_SDC)

# The abstract script writes the routed block's views when it runs under the back end
$(PORT_DIR)/mstb_port.lef: $(PORT_DIR)/views.inputs
	$(call flow_run,$(PORT_DIR),6_abstract,$(PORT_BACKEND),env BACKEND_SETTINGS=flow/settings/backend_mstb_port.tcl $(OPENROAD_RUN) flow/scripts/abstract.tcl)

$(PORT_DIR)/mstb_port.v: $(PORT_DIR)/mstb_port.lef
	@test -f $@ || { echo "flow: $@ missing after the abstract"; exit 1; }

$(PORT_DIR)/mstb_port.spef: $(PORT_DIR)/views.inputs
	cp $(PORT_DIR)/6_final.spef $@

$(PORT_DIR)/mstb_port_%.lib: $(PORT_DIR)/views.inputs
	$(call flow_run,$(PORT_DIR),6_view_$*,$(PORT_BACKEND),env VIEW_CORNER=$* $(OPENROAD_RUN) flow/scripts/views.tcl)
