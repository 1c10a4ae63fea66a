# Static drop of the partition and of both levels added
# Included after flow/flow.mk and flow/backend.mk, whose folders, stamps,
# settings and flow_run it uses.

.PHONY: drop-port-final drop-sum drop-sum-test

# The partition's final database, fed where the top's M7 straps cross its M6
# straps, which the top's grid database gives
PORT_DROP_GRID ?= $(TOP_DIR)/3_pdn.odb
drop-port-final: $(PORT_DIR)/reports/drop_port_6_final.rpt

$(PORT_DIR)/drop_final.inputs: $(PORT_DIR)/6_final.odb $(PORT_DROP_GRID) FORCE
	@flow/scripts/stamp.sh $@ $(PORT_DIR)/6_final.odb $(PORT_DROP_GRID) $(FLOW_COMMON) $(FLOW_SESSION) \
	  $(PORT_BACKEND) flow/scripts/pdn_drop_port.tcl $(PORT_SDC)

$(PORT_DIR)/reports/drop_port_6_final.rpt: $(PORT_DIR)/drop_final.inputs
	$(call flow_run,$(PORT_DIR),6_drop,$(PORT_BACKEND),env DROP_TOP_GRID=$(PORT_DROP_GRID) $(OPENROAD_RUN) flow/scripts/pdn_drop_port.tcl)

# Both levels added for each partition copy against the 3% budget. The
# report takes its name only when the sum passes
drop-sum: $(TOP_DIR)/reports/drop_sum.rpt

$(TOP_DIR)/reports/drop_sum.rpt: $(PORT_DIR)/reports/drop_port_6_final.rpt $(TOP_DIR)/reports/drop_6_final.rpt \
  scripts/drop_sum.py
	python3 scripts/drop_sum.py --port $(PORT_DIR)/reports/drop_port_6_final.rpt \
	  --top $(TOP_DIR)/reports/drop_6_final --out $@.new
	mv $@.new $@

drop-sum-test:
	bash tests/drop/drop_sum_test.sh
