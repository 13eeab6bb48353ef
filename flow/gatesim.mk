# GATE-LEVEL RUNS
# The top-level testbench on the hierarchy with each level in GATE_LEVELS taken from its netlist and the
# rest from RTL. The stride run covers the tag bank's write queue under a snoop stream, and the core
# reset run the top and the bus interface around fab_online.
GATE_LEVELS ?= hca_tag_bank hca_bus_if hca_top
GATE_RUNS ?= test=stride test=reset_core,seed=3
GATE_NETLIST_hca_tag_bank ?= build/hca_tag_bank/6_final.v
GATE_NETLIST_hca_bus_if ?= build/hca_bus_if/6_final.v
GATE_NETLIST_hca_top ?= build/hca_top/6_final.v
GATE_WORK ?= build/gatesim/$(subst $(eval) ,+,$(strip $(GATE_LEVELS)))

.PHONY: gate-sim
gate-sim:
	tclsh flow/check/check_gate_sim.tcl $(GATE_WORK) "$(GATE_RUNS)" \
	  $(foreach level,$(GATE_LEVELS),$(level)=$(GATE_NETLIST_$(level)))
