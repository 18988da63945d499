# ============================================================================
# lane_netlist.mk: step and lookup check on the flat netlist
# ============================================================================

FLOW_DIR       ?= build/flow
PYTHON         ?= python3
OWN_CHECK_DIR  ?= build/checks
CHECK_THREADS  ?= 4
FINAL_NETLIST  ?= $(FLOW_DIR)/6_final.v

# The level's lane count, and its own sources, which the fault is planted in
LANE_NETLIST_DIR   := $(OWN_CHECK_DIR)/lane_netlist
LANE_NETLIST_LANES  = $(LANES)
LANE_PROBES_FILE   := $(LANE_NETLIST_DIR)/lane_probes.svh
LANE_RTL_DIR        = $(patsubst %/,%,$(dir $(filter %/lookup_xbar.sv,$(RTL_FILES))))
LANE_FAULT         := tests/faults/farthest_bank_return_register.patch
LANE_FAULT_DIR     := $(LANE_NETLIST_DIR)/bad
LANE_FAULT_NETLIST := $(LANE_FAULT_DIR)/flow/1_synth/$(TOP).v

# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------
# Lane registers as REGISTER:BITS:FLOP, where FLOP is the flop kind that
# synthesis appends to the register's name and BITS is 0 for a scalar. The
# testbench reads QN of bits 0 to BITS - 1 of each, and the clock pin of bit
# 0 of each lane return register.
LANE_PROBES := stage_valid:2:SDFF_PP0 state:66:DFF_P \
	req_coef_addr:8:DFF_P req_gain_addr:8:DFF_P req_own_addr:7:DFF_P req_nbr_addr:7:DFF_P \
	return_coef:64:DFF_P return_gain:64:DFF_P return_own:46:DFF_P return_nbr:46:DFF_P \
	trk_valid:0:SDFF_PP0 trk_word:64:DFF_P
LANE_CLOCK_PROBES := return_coef return_gain return_own return_nbr

# The names are written out, not searched for in the netlist, so a register
# that is missing or renamed stops the simulator's build.
$(LANE_PROBES_FILE): FORCE
	@test "$(LANE_NETLIST_LANES)" -gt 0 2> /dev/null || { echo "FAIL  LANES gives no lane count ($(LANES))"; exit 1; }
	@mkdir -p $(@D)
	@for probe in $(LANE_PROBES); do \
	    IFS=: read -r name bits kind <<< "$$probe"; \
	    echo "wire [LANES-1:0][$$(( bits > 0 ? bits - 1 : 0 )):0] $${name}_qn;"; \
	    for lane in $$(seq 0 $$(( $(LANE_NETLIST_LANES) - 1 ))); do \
	        if [ "$$bits" -eq 0 ]; then \
	            echo "assign $${name}_qn[$$lane][0] = dut.\\gen_lane[$$lane].u_lane.$${name}\$$_$${kind}_ .QN;"; \
	        else for bit in $$(seq 0 $$(( bits - 1 ))); do \
	            echo "assign $${name}_qn[$$lane][$$bit] = dut.\\gen_lane[$$lane].u_lane.$${name}[$$bit]\$$_$${kind}_ .QN;"; \
	        done; fi; \
	    done; \
	done > $@
	@for name in $(LANE_CLOCK_PROBES); do \
	    echo "wire [LANES-1:0] $${name}_clock;"; \
	    for lane in $$(seq 0 $$(( $(LANE_NETLIST_LANES) - 1 ))); do \
	        echo "assign $${name}_clock[$$lane] = dut.\\gen_lane[$$lane].u_lane.$${name}[0]\$$_DFF_P_ .CLK;"; \
	    done; \
	done >> $@

# ----------------------------------------------------------------------------
# Cell models, build and run
# ----------------------------------------------------------------------------
# The same cell models as the scan check: the slow Liberty of both flavours
# and the clock gate model. Empty physical cells and clock gate wrappers are
# written for each netlist. CHAINS is 0 for a netlist before the scan swap.
# $(call lane_netlist_models,NETLIST,FOLDER,CHAINS)
define lane_netlist_models
	@mkdir -p $(2)
	yosys -q -p '$(foreach lib,$(LIBS_SLOW),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(2)/cells.v' \
	    > $(2)/models.log 2>&1 || { tail -5 $(2)/models.log; exit 1; }
	$(call clock_gate_model,$(2)/clock_gate_cell.sv)
	$(PYTHON) scripts/scan_chains.py --top $(TOP) --chains $(3) --spare-prefix $(SPARE_PREFIX) \
	    --models $(2)/cells.v $(2)/clock_gate_cell.sv $(MACRO_MODELS) \
	    --support $(2)/support.v $(1) > $(2)/support.log 2>&1 || { tail -5 $(2)/support.log; exit 1; }
endef

# $(call lane_netlist_build,NETLIST,FOLDER)
define lane_netlist_build
	rm -rf $(2)/obj
	@test -n "$(call scan_ports,$(1))" || { echo "FAIL  $(1) has no scan_in port"; exit 1; }
	timeout 1800 verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	    --x-assign unique --x-initial unique --top-module lane_netlist_tb \
	    -GLANES=$(LANE_NETLIST_LANES) -GSCAN_CHAINS=$(call scan_ports,$(1)) \
	    +incdir+$(dir $(LANE_PROBES_FILE)) -Mdir $(2)/obj \
	    $(2)/cells.v $(2)/clock_gate_cell.sv $(2)/support.v $(MACRO_MODELS) \
	    $(1) tests/lane_netlist_tb.sv > $(2)/build.log 2>&1 || \
	    { grep -m 10 '%Error' $(2)/build.log || tail -5 $(2)/build.log; echo "LANE NETLIST CHECK FAIL: no build"; exit 1; }
endef

# Flops start from random values, which the resets clear.
# $(call lane_netlist_run,FOLDER)
lane_netlist_run = timeout 1800 $(1)/obj/Vlane_netlist_tb +verilator+rand+reset+2 +verilator+seed+1 \
	> $(1)/lane.log 2>&1

# Tables, the summary and the verdict
# $(call lane_netlist_report,FOLDER)
lane_netlist_report = sed -n '/^Lookup cycles/,/^LANE NETLIST CHECK/p' $(1)/lane.log | grep -v '^$$'

# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------
.PHONY: lane-check-netlist
lane-check-netlist: $(FINAL_NETLIST) $(LANE_PROBES_FILE)
	$(call lane_netlist_models,$(FINAL_NETLIST),$(LANE_NETLIST_DIR)/final,$(call scan_ports,$(FINAL_NETLIST)))
	$(call lane_netlist_build,$(FINAL_NETLIST),$(LANE_NETLIST_DIR)/final)
	$(call lane_netlist_run,$(LANE_NETLIST_DIR)/final) || { grep -m 10 '^ERROR' $(LANE_NETLIST_DIR)/final/lane.log; \
	    $(call lane_netlist_report,$(LANE_NETLIST_DIR)/final) | grep . || tail -5 $(LANE_NETLIST_DIR)/final/lane.log; exit 1; }
	@$(call lane_netlist_report,$(LANE_NETLIST_DIR)/final)
	@grep -q '^LANE NETLIST CHECK PASS$$' $(LANE_NETLIST_DIR)/final/lane.log

# ----------------------------------------------------------------------------
# Fault: one more register on the farthest bank's return path
# ----------------------------------------------------------------------------
# A netlist synthesized from a patched copy of the RTL, in a folder of its
# own, must fail on the lookups of gain bank 4 and on nothing else.
.PHONY: lane-check-netlist-bad
lane-check-netlist-bad: $(LANE_PROBES_FILE)
	@test -n "$(LANE_RTL_DIR)" || { echo "FAIL  RTL_FILES holds no lookup_xbar.sv"; exit 1; }
	rm -rf $(LANE_FAULT_DIR) && mkdir -p $(LANE_FAULT_DIR) && cp -r $(LANE_RTL_DIR) $(LANE_FAULT_DIR)/rtl
	cd $(LANE_FAULT_DIR) && patch -s -p1 < $(abspath $(LANE_FAULT))
	$(MAKE) --no-print-directory synth FLOW_DIR=$(LANE_FAULT_DIR)/flow MACRO_LIB_DIR=$(LANE_FAULT_DIR)/macros \
	    RTL_FILES="$(patsubst $(LANE_RTL_DIR)/%,$(LANE_FAULT_DIR)/rtl/%,$(RTL_FILES))" THREADS=$(CHECK_THREADS) > $(LANE_FAULT_DIR)/synth.log 2>&1 || \
	    { tail -5 $(LANE_FAULT_DIR)/synth.log; exit 1; }
	$(call lane_netlist_models,$(LANE_FAULT_NETLIST),$(LANE_FAULT_DIR),0)
	$(call lane_netlist_build,$(LANE_FAULT_NETLIST),$(LANE_FAULT_DIR))
	@if $(call lane_netlist_run,$(LANE_FAULT_DIR)); then \
	    $(call lane_netlist_report,$(LANE_FAULT_DIR)); \
	    echo "FAIL  the lane netlist check passed the netlist with the late gain bank 4"; exit 1; fi
	@grep -m 5 '^ERROR' $(LANE_FAULT_DIR)/lane.log
	@$(call lane_netlist_report,$(LANE_FAULT_DIR))
	@grep -q '^LANE NETLIST CHECK FAIL' $(LANE_FAULT_DIR)/lane.log && \
	    grep -q '^lookups not of 4 cycles: gain4$$' $(LANE_FAULT_DIR)/lane.log && \
	    grep -q '^steps not of 13 cycles: none$$' $(LANE_FAULT_DIR)/lane.log || \
	    { echo "FAIL  the bad case failed for another reason"; exit 1; }
	@echo "PASS  the lane netlist check rejects the netlist with the late gain bank 4"
