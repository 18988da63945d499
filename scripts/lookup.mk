# ============================================================================
# lookup.mk: lookup slack by lane, bank and corner
# ============================================================================

# Each product keeps its own results and table: the two-lane block's in
# build/lookup and doc/lookup_slack.rst, the three-lane derivative's with the
# suffix _3lane.
LEVEL_SUFFIX   ?= $(patsubst $(TOP)%,%,$(LEVEL))
LOOKUP_DIR     := build/lookup$(LEVEL_SUFFIX)
LOOKUP_THREADS := 4
LOOKUP_DOC     := doc/lookup_slack$(LEVEL_SUFFIX).rst

# Sign-off's database, extraction and report, from the run just before
LOOKUP_SIGNOFF := $(SIGNOFF_OUT)

# $(call lookup_timing,CORNER,OUT,SETTINGS)
lookup_timing = LOOKUP_CORNER=$(1) LOOKUP_OUT=$(2) LOOKUP_THREADS=$(LOOKUP_THREADS) \
	LOOKUP_SIGNOFF=$(LOOKUP_SIGNOFF) LANES=$(LANES) $(3) $(OPENROAD) scripts/lookup_slack.tcl > $(2).log 2>&1

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# One session per corner, since a session with several corners times the
# fast one with slow delays. The corners run one after the other to keep
# within the thread budget.
.PHONY: lookup-slack lookup-slow lookup-fast
.NOTPARALLEL: lookup-slack lookup-slack-bad

lookup-slack: lookup-slow lookup-fast
	$(PYTHON) scripts/lookup_table.py --slow $(LOOKUP_DIR)/slow/slack.tsv \
	    --fast $(LOOKUP_DIR)/fast/slack.tsv --signoff $(LOOKUP_SIGNOFF)/report.json \
	    --command 'make lookup-slack' --level $(LEVEL) --lanes $(LANES) --out $(LOOKUP_DOC)

lookup-slow lookup-fast: lookup-%:
	@rm -rf $(LOOKUP_DIR)/$* && mkdir -p $(LOOKUP_DIR)/$*
	$(call lookup_timing,$*,$(LOOKUP_DIR)/$*) || { grep -h '^FAIL\|^Error' $(LOOKUP_DIR)/$*.log; exit 1; }
	@grep '^PASS' $(LOOKUP_DIR)/$*.log

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# The check must reject a layout in which gain bank 3 has no return register,
# and constraints that declare one stage false and give another a multicycle,
# on the lanes' lookups and on the seed scheduler's station 4 reads. A lane
# count above the layout's must stop the timing, and corner results without
# the rows of the last lane must not make a table.
LOOKUP_BAD := $(LOOKUP_DIR)/bad
LAST_LANE   = $(shell echo $$(( $(LANES) - 1 )))

.PHONY: lookup-slack-bad
lookup-slack-bad:
	rm -rf $(LOOKUP_BAD) && mkdir -p $(LOOKUP_BAD)
	sed 's/u_lookup_xbar\.gen_table\\\[6\\\]\.return_data/u_lookup_xbar.gen_table\\[6\\].held_data/g' \
	    $(FLOW_DIR)/6_final.def > $(LOOKUP_BAD)/no_return.def
	@if $(call lookup_timing,slow,$(LOOKUP_BAD)/no_return,LOOKUP_DEF=$(LOOKUP_BAD)/no_return.def); then \
	    echo "FAIL  the lookup check passed a layout without gain bank 3's return register"; exit 1; fi
	@grep '^FAIL' $(LOOKUP_BAD)/no_return.log
	@grep -q '^FAIL  gain_3 return setup: no register matches' $(LOOKUP_BAD)/no_return.log || \
	    { echo "FAIL  the layout without a return register failed for another reason"; exit 1; }
	@if $(PYTHON) scripts/lookup_table.py --slow $(LOOKUP_BAD)/no_return/slack.tsv \
	    --fast $(LOOKUP_BAD)/no_return/slack.tsv --signoff $(LOOKUP_SIGNOFF)/report.json \
	    --command none --level $(LEVEL) --lanes $(LANES) --out $(LOOKUP_BAD)/no_return.rst > $(LOOKUP_BAD)/no_return.table.log; then \
	    echo "FAIL  the table was written without gain bank 3's return stage"; exit 1; fi
	@grep -q '^FAIL  slow: setup_ps of lane - gain_3 return is missing' $(LOOKUP_BAD)/no_return.table.log || \
	    { echo "FAIL  the table was refused for another reason"; exit 1; }
	printf '%s\n' 'source constraints/mtf_refit.func.sdc' \
	    'set_false_path -to [get_cells {u_lookup_xbar.table_addr[?]$$* u_lookup_xbar.table_ce[0]$$* u_lookup_xbar.gen_table[0].request_valid*}]' \
	    'set_multicycle_path 2 -setup -to [get_cells {u_lookup_xbar.gen_table[5].return_data*}]' \
	    'set_multicycle_path 1 -hold -to [get_cells {u_lookup_xbar.gen_table[5].return_data*}]' \
	    > $(LOOKUP_BAD)/exceptions.sdc
	@if $(call lookup_timing,slow,$(LOOKUP_BAD)/exceptions,LOOKUP_SDC=$(LOOKUP_BAD)/exceptions.sdc); then \
	    echo "FAIL  the lookup check passed constraints with exceptions on lookup paths"; exit 1; fi
	@grep '^FAIL' $(LOOKUP_BAD)/exceptions.log
	@for failure in 'lane 1 coef_1 request setup: no timed path' 'gain_2 return setup: capture edge at 2000' \
	    'exception reaches the lookup or loop paths: set_false_path' \
	    'exception reaches the lookup or loop paths: set_multicycle_path'; do \
	    grep -q "^FAIL  $$failure" $(LOOKUP_BAD)/exceptions.log || \
	        { echo "FAIL  the constraints with exceptions did not fail on: $$failure"; exit 1; }; \
	done
	printf '%s\n' 'source constraints/mtf_refit.func.sdc' \
	    'set_false_path -to [get_cells {u_seed_sched.s4_rd_addr[?]$$* u_seed_sched.s4_rd_en$$*}]' \
	    'set_multicycle_path 2 -setup -to [get_cells {u_seed_sched.gen_capture[?].nbr_*}]' \
	    'set_multicycle_path 1 -hold -to [get_cells {u_seed_sched.gen_capture[?].nbr_*}]' \
	    > $(LOOKUP_BAD)/seed_exceptions.sdc
	@if $(call lookup_timing,slow,$(LOOKUP_BAD)/seed_exceptions,LOOKUP_SDC=$(LOOKUP_BAD)/seed_exceptions.sdc); then \
	    echo "FAIL  the lookup check passed constraints with exceptions on station 4 seed reads"; exit 1; fi
	@grep '^FAIL' $(LOOKUP_BAD)/seed_exceptions.log
	@for failure in 'seed stub_own_4 request setup: no timed path' 'seed stub_own_4 request hold: no timed path' \
	    'seed stub_nbr_4 capture setup: capture edge at 2000' \
	    'exception reaches the lookup or loop paths: set_false_path -to .*u_seed_sched\.s4_rd' \
	    'exception reaches the lookup or loop paths: set_multicycle_path -setup -to .*u_seed_sched\.gen_capture'; do \
	    grep -q "^FAIL  $$failure" $(LOOKUP_BAD)/seed_exceptions.log || \
	        { echo "FAIL  the constraints with seed read exceptions did not fail on: $$failure"; exit 1; }; \
	done
	@if grep '^FAIL' $(LOOKUP_BAD)/seed_exceptions.log | grep -v '^FAIL  seed \|u_seed_sched\|failures at the'; then \
	    echo "FAIL  the constraints with seed read exceptions failed on other paths too"; exit 1; fi
	@if $(call lookup_timing,slow,$(LOOKUP_BAD)/extra_lane,LANES=$$(( $(LANES) + 1 ))); then \
	    echo "FAIL  the lookup check timed $(LANES) + 1 lanes on a layout of $(LANES)"; exit 1; fi
	@grep '^FAIL' $(LOOKUP_BAD)/extra_lane.log
	@grep -q '^FAIL  the layout has lanes .*$(LAST_LANE), and LANES = ' $(LOOKUP_BAD)/extra_lane.log || \
	    { echo "FAIL  the lane count above the layout's failed for another reason"; exit 1; }
	@for corner in slow fast; do \
	    test -s $(LOOKUP_DIR)/$$corner/slack.tsv || { echo "FAIL  no $$corner results in $(LOOKUP_DIR): run make lookup-slack first"; exit 1; }; \
	    awk -F '\t' -v lane=$(LAST_LANE) '$$1 == "# lanes" { sub(" " lane "$$", "", $$2); print $$1 "\t" $$2; next } $$1 != lane' \
	        $(LOOKUP_DIR)/$$corner/slack.tsv > $(LOOKUP_BAD)/$$corner.short.tsv || exit 1; \
	done
	@if $(PYTHON) scripts/lookup_table.py --slow $(LOOKUP_BAD)/slow.short.tsv --fast $(LOOKUP_BAD)/fast.short.tsv \
	    --signoff $(LOOKUP_SIGNOFF)/report.json --command none --level $(LEVEL) --lanes $(LANES) \
	    --out $(LOOKUP_BAD)/short.rst > $(LOOKUP_BAD)/short.table.log; then \
	    echo "FAIL  the table was written without the rows of lane $(LAST_LANE)"; exit 1; fi
	@grep '^FAIL  .*lane $(LAST_LANE)' $(LOOKUP_BAD)/short.table.log | head -4
	@for corner in slow fast; do \
	    grep -q "^FAIL  $$corner: lane $(LAST_LANE) has 0 of 31 rows" $(LOOKUP_BAD)/short.table.log || \
	        { echo "FAIL  the results without lane $(LAST_LANE) were refused for another reason at $$corner"; exit 1; }; \
	done
	@echo "PASS  the lookup check rejects a missing return register, exceptions on lookup and seed read paths," \
	    "a lane count above the layout's and results without lane $(LAST_LANE)"
