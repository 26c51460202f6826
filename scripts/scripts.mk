# Plankton-DIR project checks, included by the top Makefile

RESULT_DIR ?= build/plankton_dir
FLOW_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Design name for the pending list, and folders of the own checks' logs and scan simulation
OWN_NAME ?= plankton_dir
OWN_OUT ?= build/own
SCAN_RUN ?= shift
export OWN_NAME OWN_OUT SCAN_RUN

# Databases under check
SCAN_DB ?= $(RESULT_DIR)/final.odb
SCAN_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.txt
TARGETS_DB ?= $(RESULT_DIR)/final.odb
TARGETS_FLOORPLAN_DB ?= $(RESULT_DIR)/floorplan.odb
FOUR_STATE_NETLIST ?= $(RESULT_DIR)/synth.v
RESET_PATHS_NETLIST ?= $(RESULT_DIR)/synth.v

SPARES_DB ?= $(RESULT_DIR)/final.odb

# Release orders of the four-state simulation
FOUR_STATE_ORDERS ?= core_first ahb_first together
export FOUR_STATE_ORDERS

# Handshake registers and the flops that each must keep in a netlist
# Only CTRL.SLICE_ID reads the write data, so synthesis keeps bits 2:0 of hs_wdata alone.
RESET_PATHS_REGISTERS ?= u_ahb.hs_req_toggle=1 u_ahb.hs_addr=10 u_ahb.hs_write=1 u_ahb.hs_wdata=3 \
  u_ahb.hs_ahb_in_reset=1 u_regs.hs_ack_toggle=1 u_regs.hs_rdata=32 u_regs.hs_core_in_reset=1

.PHONY: scan-sim targets spares four-state four-state-rtl four-state-netlist reset-paths own-checks

# Scan shift through every chain
scan-sim: $(SCAN_DB)
	scripts/scan_shift_sim.sh $(SCAN_DB) $(SCAN_CHAINS)

# Targets that sign-off does not measure
targets: $(TARGETS_DB) $(TARGETS_FLOORPLAN_DB)
	@mkdir -p build/scan
	TARGETS_DB=$(TARGETS_DB) TARGETS_FLOORPLAN_DB=$(TARGETS_FLOORPLAN_DB) timeout 1800 \
	  openroad -no_init -exit -threads 3 -log build/scan/check_targets.log scripts/check_targets.tcl

# Spare pool against the specification's table
spares: $(SPARES_DB)
	SPARES_DB=$(SPARES_DB) timeout 1800 openroad -no_init -exit -threads 3 scripts/check_spares.tcl

# Four-state reset simulation of the RTL and the netlist, in each release order
four-state: four-state-rtl four-state-netlist

four-state-rtl:
	scripts/four_state_sim.sh rtl

four-state-netlist: $(FOUR_STATE_NETLIST)
	scripts/four_state_sim.sh netlist $(FOUR_STATE_NETLIST)

# Combinational paths from the reset synchronizers into the register handshake
reset-paths: $(RESET_PATHS_NETLIST)
	scripts/reset_paths.sh $(RESET_PATHS_NETLIST) $(RESET_PATHS_REGISTERS)

# All of the above on the final database, each miss judged against signoff/pending
own-checks:
	scripts/own_checks.sh
