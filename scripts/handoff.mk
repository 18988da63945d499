# ============================================================================
# handoff.mk: hand-off SDC and LEF, checks of the hand-off views
# ============================================================================

HANDOFF           ?= build/handoff
HANDOFF_SPEF      ?= $(FLOW_DIR)/6_final.spef
HANDOFF_CHECK     ?= build/handoff_check
HANDOFF_THREADS   ?= 4
HANDOFF_RUN        = $(OPENROAD) -threads $(HANDOFF_THREADS)

# Layers that the chip may not route over the block
HANDOFF_COVERED   := M1 M2 M3 M4 M5 M6 M7

# One port of each interface, and the tolerance of the Liberty views in ps
# (mtf_refit floorplan note, section 5.3)
HANDOFF_PORTS     := stub_valid[0] xchg_in_valid[0] xchg_out_data[0] trk_valid vtx_valid \
                     s_axi_awvalid s_axi_rdata[0] rst_n axi_rst_n
HANDOFF_TOLERANCE := 5

# ----------------------------------------------------------------------------
# Hand-off SDC and LEF
# ----------------------------------------------------------------------------
$(HANDOFF)/$(TOP).sdc: $(FLOW_DIR)/6_final.def $(HANDOFF_SPEF) flow/handoff_sdc.tcl $(SDC_FILES) $(MACRO_LIBS)
	@mkdir -p $(@D) $(LOGS)
	VIEW_DEF=$(FLOW_DIR)/6_final.def VIEW_SPEF=$(HANDOFF_SPEF) VIEW_SDC=$@ \
	    $(HANDOFF_RUN) flow/handoff_sdc.tcl > $(LOGS)/handoff_sdc.log 2>&1 || { tail -5 $(LOGS)/handoff_sdc.log; exit 1; }

$(HANDOFF)/$(TOP).lef: $(FLOW_DIR)/6_final.lef scripts/handoff_lef.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_lef.py --cover '$(HANDOFF_COVERED)' $< $@

# ----------------------------------------------------------------------------
# Checks of the built views
# ----------------------------------------------------------------------------
# The checks read what make handoff built and never build it themselves,
# since that would reach back into the layout flow.
# $(call handoff_present,FILES)
handoff_present = for view in $(1); do test -s $$view || { echo "FAIL  $$view is missing: run make handoff"; exit 1; }; done

# $(call handoff_timing,SIDE,CORNER,OUT,SETTINGS)
handoff_timing = TIMING_SIDE=$(1) TIMING_CORNER=$(2) TIMING_OUT=$(3) TIMING_SDC=$(HANDOFF)/$(TOP).sdc \
	TIMING_PORTS='$(HANDOFF_PORTS)' $(4) $(HANDOFF_RUN) scripts/handoff_timing.tcl > $(3).log 2>&1

# $(call handoff_flat,CORNER,OUT)
handoff_flat = $(call handoff_timing,flat,$(1),$(2),TIMING_NETLIST=$(FLOW_DIR)/6_final.v TIMING_SPEF=$(HANDOFF_SPEF)) \
	|| { tail -3 $(2).log; exit 1; }

# $(call handoff_view,CORNER,VIEW,FLAT,OUT)
handoff_view = $(call handoff_timing,view,$(1),$(4),TIMING_LIB=$(2) TIMING_LEF=$(HANDOFF)/$(TOP).lef \
	TIMING_FLAT=$(3).tsv TIMING_TOLERANCE_PS=$(HANDOFF_TOLERANCE))

# $(call handoff_lef,LEF,LOG)
handoff_lef = LEF_VIEW=$(1) LEF_DEF=$(FLOW_DIR)/6_final.def LEF_COVERED='$(HANDOFF_COVERED)' \
	$(HANDOFF_RUN) scripts/handoff_lef_check.tcl 2>&1 | grep -v '^\[INFO' > $(2)

# $(call handoff_sdc,SDC,FOLDER)
handoff_sdc = $(PYTHON) scripts/handoff_sdc_check.py --openroad '$(HANDOFF_RUN)' \
	--netlist $(HANDOFF)/$(TOP).v --logs $(2) $(1)

.PHONY: handoff-check handoff-check-sdc handoff-check-lef handoff-check-liberty handoff-liberty-SS handoff-liberty-FF
.NOTPARALLEL: handoff-check handoff-check-bad handoff-check-liberty

handoff-check:
	@status=0; for part in sdc lef liberty; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check-$$part || status=1; done; \
	if [ $$status = 0 ]; then echo "HANDOFF CHECK PASS"; else echo "HANDOFF CHECK FAIL"; fi; exit $$status

handoff-check-sdc:
	@$(call handoff_present,$(HANDOFF)/$(TOP).sdc $(HANDOFF)/$(TOP).v)
	@$(call handoff_sdc,$(HANDOFF)/$(TOP).sdc,$(HANDOFF_CHECK)/sdc)

handoff-check-lef:
	@$(call handoff_present,$(HANDOFF)/$(TOP).lef $(FLOW_DIR)/6_final.def)
	@mkdir -p $(HANDOFF_CHECK)/lef
	@$(call handoff_lef,$(HANDOFF)/$(TOP).lef,$(HANDOFF_CHECK)/lef/check.rpt); status=$$?; \
	    cat $(HANDOFF_CHECK)/lef/check.rpt; exit $$status

# One corner a session: with both loaded, the fast view would take the slow
# delays.
handoff-check-liberty:
	@status=0; for corner in SS FF; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-liberty-$$corner || status=1; done; exit $$status

handoff-liberty-SS handoff-liberty-FF: handoff-liberty-%:
	@$(call handoff_present,$(HANDOFF)/$(TOP)_$*.lib $(HANDOFF)/$(TOP).sdc $(HANDOFF)/$(TOP).lef $(HANDOFF_SPEF))
	@rm -rf $(HANDOFF_CHECK)/$* && mkdir -p $(HANDOFF_CHECK)/$*
	@$(call handoff_flat,$*,$(HANDOFF_CHECK)/$*/flat)
	@$(call handoff_view,$*,$(HANDOFF)/$(TOP)_$*.lib,$(HANDOFF_CHECK)/$*/flat,$(HANDOFF_CHECK)/$*/view); status=$$?; \
	    cat $(HANDOFF_CHECK)/$*/view.rpt 2> /dev/null || tail -3 $(HANDOFF_CHECK)/$*/view.log; exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The slow view timed as the fast one, an SDC that reads another file and
# names a missing register, a LEF with two east pins swapped and one pin
# moved to the west edge, and the flow's own abstract, whose obstructions
# leave gaps: each must fail on its own fault.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad

.PHONY: handoff-check-bad
handoff-check-bad:
	@$(call handoff_present,$(HANDOFF)/$(TOP)_SS.lib $(HANDOFF)/$(TOP).sdc $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v)
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)

	@$(call handoff_flat,FF,$(HANDOFF_BAD)/flat_FF)
	@if $(call handoff_view,FF,$(HANDOFF)/$(TOP)_SS.lib,$(HANDOFF_BAD)/flat_FF,$(HANDOFF_BAD)/slow_as_fast); then \
	    echo "FAIL  the Liberty check passed the slow view as the fast one"; exit 1; fi
	@grep -e '^FAIL  view at' -e '^FAIL  xchg_out_data' -e '^LIBERTY' $(HANDOFF_BAD)/slow_as_fast.rpt
	@grep -q '^FAIL  view at 0.63 V 100 C, the FF cells at 0.77 V 0 C' $(HANDOFF_BAD)/slow_as_fast.rpt && \
	    grep -q '^FAIL  xchg_out_data\[0\] output rise: the view is pessimistic' $(HANDOFF_BAD)/slow_as_fast.rpt || \
	    { echo "FAIL  the slow view as the fast one failed for another reason"; exit 1; }

	@{ sed '0,/get_pins {/s//get_pins {missing_/' $(HANDOFF)/$(TOP).sdc; \
	    echo 'source constraints/$(TOP).clocks.sdc'; } > $(HANDOFF_BAD)/$(TOP).sdc
	@if $(call handoff_sdc,$(HANDOFF_BAD)/$(TOP).sdc,$(HANDOFF_BAD)/sdc) > $(HANDOFF_BAD)/sdc.rpt; then \
	    cat $(HANDOFF_BAD)/sdc.rpt; echo "FAIL  the SDC check passed an SDC that reads another file"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_BAD)/sdc.rpt | cut -c1-150
	@grep -q '^FAIL  line [0-9]* reads another file: source' $(HANDOFF_BAD)/sdc.rpt && \
	    grep -q "^FAIL  slow: .*pin 'missing_.*' not found" $(HANDOFF_BAD)/sdc.rpt || \
	    { echo "FAIL  the bad SDC failed for another reason"; exit 1; }

	@sed -e 's/xchg_in_data\[3\]/SWAPPED_PIN/g' -e 's/xchg_in_data\[4\]/xchg_in_data[3]/g' -e 's/SWAPPED_PIN/xchg_in_data[4]/g' \
	    -e '/^  PIN trk_valid$$/,/^  END trk_valid$$/{s/LAYER M5/LAYER M4/;s/RECT .*/RECT  0 30.024 0.084 30.048 ;/}' \
	    $(HANDOFF)/$(TOP).lef > $(HANDOFF_BAD)/pins.lef
	@if $(call handoff_lef,$(HANDOFF_BAD)/pins.lef,$(HANDOFF_BAD)/pins.rpt); then \
	    echo "FAIL  the LEF check passed a LEF with pins out of place"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_BAD)/pins.rpt | cut -c1-150
	@grep -q '^FAIL  every pin on its planned edge: 1 misplaced (trk_valid on west, planned north)' $(HANDOFF_BAD)/pins.rpt && \
	    grep -q '^FAIL  .*east pins in the order .*: 2 out of order (xchg_in_data\[3\] planned at track 25, found xchg_in_data\[4\]' \
	        $(HANDOFF_BAD)/pins.rpt || { echo "FAIL  the LEF with pins out of place failed for another reason"; exit 1; }

	@if $(call handoff_lef,$(FLOW_DIR)/6_final.lef,$(HANDOFF_BAD)/abstract.rpt); then \
	    echo "FAIL  the LEF check passed the flow's abstract"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_BAD)/abstract.rpt | cut -c1-150
	@for layer in $(HANDOFF_COVERED); do \
	    grep -q "^FAIL  $$layer obstructed over the whole outline" $(HANDOFF_BAD)/abstract.rpt || \
	        { echo "FAIL  the flow's abstract did not fail on $$layer"; exit 1; }; done
	@test $$(grep -c "^FAIL" $(HANDOFF_BAD)/abstract.rpt) = $(words $(HANDOFF_COVERED)) || \
	    { echo "FAIL  the flow's abstract failed on more than its obstructions"; exit 1; }
	@echo "PASS  the hand-off checks reject the slow view as the fast one, the bad SDC and both bad LEFs"
