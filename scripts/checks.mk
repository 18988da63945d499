# ============================================================================
# checks.mk: own scan, threshold voltage and clock checks
# ============================================================================

FLOW_DIR       ?= build/flow
PYTHON         ?= python3
CHECK_THREADS  ?= 4
FINAL_NETLIST  := $(FLOW_DIR)/6_final.v
PLACED_NETLIST ?= $(FLOW_DIR)/3_place.v

# Results by product: the two-lane block's in build/checks, another level's
# under its suffix (build/checks_3lane)
LEVEL_SUFFIX   ?= $(patsubst $(TOP)%,%,$(LEVEL))
OWN_CHECK_DIR  := build/checks$(LEVEL_SUFFIX)

# $(call scan_ports,NETLIST): width of the netlist's scan_in port. The shell
# reads it when the command runs, since make expands a whole recipe before
# its first line makes the netlist.
scan_ports = $$(sed -n -E '/^ *input +\[[0-9]+:0\] +scan_in *;/{s/^ *input +\[([0-9]+):0\].*/\1/p;q;}' $(1) 2> /dev/null | \
	awk '{ print $$1 + 1 }')

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
SCAN_DIR     := $(OWN_CHECK_DIR)/scan
SPARE_PREFIX := spare_
BROKEN_CHAIN := 5

# One chain for each scan input of the routed netlist
SCAN_CHAINS   = $(call scan_ports,$(FINAL_NETLIST))

# Cell models from the slow Liberty of both flavours, the clock gate model,
# the chain table and the gate wrappers
.PHONY: scan-chains
scan-chains: $(FINAL_NETLIST)
	@test -n "$(SCAN_CHAINS)" || { echo "FAIL  $(FINAL_NETLIST) has no scan_in port"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	yosys -q -p '$(foreach lib,$(LIBS_SLOW),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(SCAN_DIR)/cells.v' \
	    > $(SCAN_DIR)/models.log 2>&1 || { tail -5 $(SCAN_DIR)/models.log; exit 1; }
	$(call clock_gate_model,$(SCAN_DIR)/clock_gate_cell.sv)
	$(PYTHON) scripts/scan_chains.py --top $(TOP) --chains $(SCAN_CHAINS) --spare-prefix $(SPARE_PREFIX) \
	    --table $(SCAN_DIR)/chains.hex --report $(SCAN_DIR)/chains.rpt \
	    --models $(SCAN_DIR)/cells.v $(SCAN_DIR)/clock_gate_cell.sv $(MACRO_MODELS) \
	    --support $(SCAN_DIR)/support.v $(FINAL_NETLIST)

# $(call scan_build,NETLIST,FOLDER)
define scan_build
	rm -rf $(2)/obj && mkdir -p $(2)
	timeout 1800 verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	    --x-assign unique --x-initial unique --top-module scan_shift_tb -GSCAN_CHAINS=$(SCAN_CHAINS) -Mdir $(2)/obj \
	    $(SCAN_DIR)/cells.v $(SCAN_DIR)/clock_gate_cell.sv $(SCAN_DIR)/support.v $(MACRO_MODELS) \
	    $(1) tests/scan_shift_tb.sv > $(2)/build.log 2>&1 || { tail -5 $(2)/build.log; exit 1; }
endef

# Flops start from random values, which the first pass of each chain flushes.
# $(call scan_run,FOLDER)
scan_run = timeout 600 $(1)/obj/Vscan_shift_tb +chains=$(SCAN_DIR)/chains.hex \
	+verilator+rand+reset+2 +verilator+seed+1 > $(1)/shift.log 2>&1

.PHONY: scan-check
scan-check: scan-chains
	$(call scan_build,$(FINAL_NETLIST),$(SCAN_DIR)/final)
	$(call scan_run,$(SCAN_DIR)/final) || { grep -v '^-' $(SCAN_DIR)/final/shift.log | tail -30; exit 1; }
	@grep -e '^chain' -e 'SCAN CHECK' $(SCAN_DIR)/final/shift.log
	@grep -q '^SCAN CHECK PASS' $(SCAN_DIR)/final/shift.log

# A copy of the netlist with the SI pin of one flop in the middle of a chain
# tied low must fail on that chain alone.
.PHONY: scan-check-bad
scan-check-bad: scan-chains
	@mkdir -p $(SCAN_DIR)/bad
	$(PYTHON) scripts/scan_chains.py --top $(TOP) --chains $(SCAN_CHAINS) --spare-prefix $(SPARE_PREFIX) --break-chain $(BROKEN_CHAIN) \
	    --broken-copy $(SCAN_DIR)/bad/netlist.v $(FINAL_NETLIST)
	$(call scan_build,$(SCAN_DIR)/bad/netlist.v,$(SCAN_DIR)/bad)
	@if $(call scan_run,$(SCAN_DIR)/bad); then \
	    echo "FAIL  the scan check passed a netlist with chain $(BROKEN_CHAIN) broken"; exit 1; fi
	@grep -e 'FAIL' $(SCAN_DIR)/bad/shift.log
	@grep -q "SCAN CHECK FAIL: 1 of $(SCAN_CHAINS) chains" $(SCAN_DIR)/bad/shift.log && \
	    grep -q '^chain *$(BROKEN_CHAIN) .*FAIL' $(SCAN_DIR)/bad/shift.log || \
	    { echo "FAIL  the bad case failed for another reason"; exit 1; }
	@echo "PASS  the scan check rejects the netlist with chain $(BROKEN_CHAIN) broken"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
SLVT_DIR   := $(OWN_CHECK_DIR)/slvt
SLVT_LIMIT := 25

.PHONY: slvt-check
slvt-check: $(FINAL_NETLIST) $(PLACED_NETLIST)
	@mkdir -p $(SLVT_DIR)
	$(PYTHON) scripts/vt_share.py --limit $(SLVT_LIMIT) --spare-prefix $(SPARE_PREFIX) --report $(SLVT_DIR)/slvt.rpt $^

# Every buffer and inverter of the final netlist made SLVT in a copy, a Vt
# swap gone too far, must fail.
.PHONY: slvt-check-bad
slvt-check-bad: $(FINAL_NETLIST)
	@mkdir -p $(SLVT_DIR)/bad
	sed -E 's/^( +(BUF|INV)[A-Za-z0-9]*)_ASAP7_75t_L /\1_ASAP7_75t_SL /' $< > $(SLVT_DIR)/bad/netlist.v
	@if $(PYTHON) scripts/vt_share.py --limit $(SLVT_LIMIT) --spare-prefix $(SPARE_PREFIX) $(SLVT_DIR)/bad/netlist.v > $(SLVT_DIR)/bad/slvt.rpt 2>&1; then \
	    cat $(SLVT_DIR)/bad/slvt.rpt; echo "FAIL  the SLVT check passed a netlist over the limit"; exit 1; fi
	@cat $(SLVT_DIR)/bad/slvt.rpt
	@grep -q '^SLVT CHECK FAIL' $(SLVT_DIR)/bad/slvt.rpt || { echo "FAIL  the bad case failed for another reason"; exit 1; }
	@echo "PASS  the SLVT check rejects the netlist with every buffer and inverter in SLVT"

# ----------------------------------------------------------------------------
# Clock insertion delay and port register skew
# ----------------------------------------------------------------------------
SKEW_DIR := $(OWN_CHECK_DIR)/skew

# $(call skew_run,CORNER,REPORT,LIMIT)
skew_run = SKEW_CORNER=$(1) SKEW_DEF=$(FLOW_DIR)/6_final.def SKEW_SPEF=$(FLOW_DIR)/6_final.spef \
	SKEW_SDC=constraints/$(TOP).func.sdc SKEW_REPORT=$(2) SKEW_LIMIT_PS=$(3) CHECK_THREADS=$(CHECK_THREADS) \
	timeout 900 openroad -no_init -no_splash -exit scripts/clock_skew.tcl > $(basename $(2)).log 2>&1

.PHONY: skew-check
skew-check:
	@mkdir -p $(SKEW_DIR)
	@status=0; for corner in slow fast; do \
	    rm -f $(SKEW_DIR)/$$corner.rpt; \
	    $(call skew_run,$$corner,$(SKEW_DIR)/$$corner.rpt,) || status=1; \
	    cat $(SKEW_DIR)/$$corner.rpt 2> /dev/null || grep -i error $(SKEW_DIR)/$$corner.log; echo; \
	done; exit $$status

# The slow corner judged against a port register limit of 1 ps must fail.
.PHONY: skew-check-bad
skew-check-bad:
	@mkdir -p $(SKEW_DIR)/bad && rm -f $(SKEW_DIR)/bad/slow.rpt
	@if $(call skew_run,slow,$(SKEW_DIR)/bad/slow.rpt,1); then \
	    echo "FAIL  the clock skew check passed a port register limit of 1 ps"; exit 1; fi
	@grep -e 'FAIL' $(SKEW_DIR)/bad/slow.rpt | head -5
	@grep -q '^CLOCK SKEW CHECK FAIL' $(SKEW_DIR)/bad/slow.rpt || { echo "FAIL  the bad case failed for another reason"; exit 1; }
	@echo "PASS  the clock skew check rejects a port register limit of 1 ps"

# ----------------------------------------------------------------------------
# All of them
# ----------------------------------------------------------------------------
.PHONY: own-checks
own-checks: scan-check scan-check-bad slvt-check slvt-check-bad skew-check skew-check-bad

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
SPARE_CHECK_DIR := $(OWN_CHECK_DIR)/spare

# $(call spare_run,DEF,REPORT)
spare_run = SPARE_DEF=$(1) timeout 900 $(OPENROAD) scripts/spare_check.tcl 2>&1 | grep -v -e '^\[INFO' -e '^\[WARNING' > $(2)

.PHONY: spare-check spare-check-bad
spare-check: $(FLOW_DIR)/6_final.def
	@mkdir -p $(SPARE_CHECK_DIR)
	$(call spare_run,$<,$(SPARE_CHECK_DIR)/spare.rpt) || { cat $(SPARE_CHECK_DIR)/spare.rpt; exit 1; }
	@cat $(SPARE_CHECK_DIR)/spare.rpt
	@grep -q '^SPARE CHECK PASS$$' $(SPARE_CHECK_DIR)/spare.rpt

# A copy with one group removed, one spare output driving a flop, one spare
# input open, one spare flop clocked, one tie net loading a logic cell and
# one used spare on another group's tie net must fail on each of these.
spare-check-bad: $(FLOW_DIR)/6_final.def
	@mkdir -p $(SPARE_CHECK_DIR)/bad
	SPARE_DEF=$< SPARE_BAD_DEF=$(SPARE_CHECK_DIR)/bad/bad.def $(OPENROAD) scripts/spare_bad.tcl \
	    > $(SPARE_CHECK_DIR)/bad/bad.log 2>&1 || { tail -5 $(SPARE_CHECK_DIR)/bad/bad.log; exit 1; }
	@if $(call spare_run,$(SPARE_CHECK_DIR)/bad/bad.def,$(SPARE_CHECK_DIR)/bad/spare.rpt); then \
	    echo "FAIL  the spare check passed a layout with broken spares"; exit 1; fi
	@grep '^FAIL' $(SPARE_CHECK_DIR)/bad/spare.rpt | cut -c1-160
	@for rule in 'lies within .* [1-9][0-9]* beyond' 'input of an unused spare is on' 'input of a used spare is on' 'loads spares' 'only driver' 'on a clock net'; do \
	    grep -q "^FAIL .*$$rule" $(SPARE_CHECK_DIR)/bad/spare.rpt || \
	        { echo "FAIL  the bad case did not fail on: $$rule"; exit 1; }; \
	done
	@echo "PASS  the spare check rejects the layout with broken spares"
