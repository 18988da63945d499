# ============================================================================
# Makefile: synthesis, layout, checks and sign-off of mtf_refit
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP          := mtf_refit
DESIGN_JSON  ?= design.json
FLOW_DIR     ?= build/flow
SIGNOFF      ?= signoff/mtf_refit.toml
SIGNOFF_OUT   = build/signoff/$(basename $(notdir $(SIGNOFF)))
PYTHON       ?= python3

# The level that the flow builds, and its lane count
LEVEL        ?= mtf_refit

# A drop-in layout takes its outline and pins from this DEF.
OUTLINE_DEF  ?=
ifneq ($(origin LANES),command line)
LANES        := $(firstword $(shell sed -n 's/^set design(lanes) *\([0-9][0-9]*\).*/\1/p' $(wildcard flow/levels/$(LEVEL).tcl) flow/settings.tcl))
endif

include tools/tools.mk

# ----------------------------------------------------------------------------
# Design sources
# ----------------------------------------------------------------------------
DESIGN_RTL     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_FILES      ?= $(DESIGN_RTL)
RTL_PARAMETERS ?=

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
# The flow scripts' installation, which holds the ASAP7 platform, where the
# environment does not name it
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
VT_FLAVOURS  := LVT SLVT

# $(call cell_libs,CORNER)
cell_libs = $(foreach vt,$(VT_FLAVOURS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIBS_SLOW    := $(strip $(call cell_libs,SS))
LIBS_FAST    := $(strip $(call cell_libs,FF))
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACROS       := fakeram_256x64 fakeregfile_128x64
MACRO_LEFS   := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
MACRO_MODELS ?= $(foreach macro,$(MACROS),rtl/macros/$(macro).sv)

# Macro Liberty without power tables: each macro's power is the specified
# 3 mW alone, which sign-off adds itself.
MACRO_LIB_DIR := build/flow/macros
MACRO_LIBS    := $(foreach macro,$(MACROS),$(MACRO_LIB_DIR)/$(macro).lib)

# Cells barred everywhere: flops without a scan twin, latches, and the
# smallest drives, which crowd the pins.
DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*

FLOW_SDC := constraints/$(TOP).flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

export TOP FLOW_DIR PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS
export LIBS_SLOW LIBS_FAST DONT_USE THREADS RTL_FILES RTL_PARAMETERS FLOW_SDC LEVEL LANES OUTLINE_DEF

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------
# A stage runs again only when the content of its inputs changes: each key
# file holds the hashes of the inputs and settings, and is rewritten only
# when these differ, so its time stamp moves with the content alone.
STAMPS := $(FLOW_DIR)/keys
LOGS   := $(FLOW_DIR)/logs
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(wildcard flow/levels/$(LEVEL).tcl) $(SDC_FILES)

# $(call content_key,FILES,WORDS)
define content_key
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------
.PHONY: macro-views
macro-views: $(MACRO_LIBS)

$(MACRO_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib scripts/strip_macro_power.py
	$(PYTHON) scripts/strip_macro_power.py --out $(MACRO_LIB_DIR) $<

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR := $(FLOW_DIR)/1_synth
NETLIST   := $(SYNTH_DIR)/$(TOP).v

# Weight of power against area in synthesis, 0 to build for timing and area,
# and a dump of the top's ports on a workload, which the weight reads
SYNTH_POWER          ?= 0
SYNTH_ACTIVITY       ?=
SYNTH_ACTIVITY_SCOPE ?= mtf_refit_tb/dut
export SYNTH_DIR NETLIST SYNTH_POWER SYNTH_ACTIVITY SYNTH_ACTIVITY_SCOPE
export SYNTH_SDC := $(FLOW_SDC)

.PHONY: synth
synth: $(NETLIST)

$(STAMPS)/synth.key: $(MACRO_LIBS) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) is missing or lists none"; exit 1; }
	$(call content_key,$(RTL_FILES) $(MACRO_LIBS) tools/synth.tcl $(SDC_FILES) $(SYNTH_ACTIVITY),$(TOP) $(RTL_PARAMETERS) $(DONT_USE) $(LIBS_SLOW) $(SYNTH_VERSION) $(SYNTH_POWER) $(SYNTH_ACTIVITY_SCOPE) $(call synth_netlist,RECORD,LOG))

$(NETLIST): $(STAMPS)/synth.key
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	$(tool_versions) > $(LOGS)/versions.txt
	$(call synth_netlist,$(LOGS)/1_synth.record.json,$(LOGS)/1_synth.log)
	$(PYTHON) scripts/unit_counts.py --top $(TOP) $(SYNTH_DIR)/$(TOP).hier.v > $(SYNTH_DIR)/unit_counts.rpt
	@cat $(SYNTH_DIR)/unit_counts.rpt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# The stages up to placement time the slow corner; from the clock tree on,
# hold is repaired at the fast corner too. The final stage fills the routed
# database that FINAL_FROM names: the flow's own, or the ECO's.
FINAL_FROM ?= 5_route
FINAL_SCRIPT ?= flow/final.tcl
FINAL_INPUT ?= $(FLOW_DIR)/$(FINAL_FROM).odb
export FINAL_FROM

# $(call layout_rule,STAGE,SCRIPT,INPUTS,CORNERS)
define layout_rule
$(STAMPS)/$(1).key: $(3) FORCE
	$$(call content_key,$(3) $(2) $(FLOW_COMMON) $(MACRO_LIBS),$(4) $(DONT_USE) $(LIBS_SLOW) $(LIBS_FAST) $$(call layout_stage,SCRIPT,LOG))

$(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def &: $(STAMPS)/$(1).key
	FLOW_CORNERS='$(4)' $$(call layout_stage,$(firstword $(2)),$(LOGS)/$(1).log)
endef

$(eval $(call layout_rule,2_1_floorplan,flow/floorplan.tcl,$(NETLIST) doc/xchg_pin_order.txt $(OUTLINE_DEF),slow))
$(eval $(call layout_rule,2_2_pdn,flow/pdn.tcl,$(FLOW_DIR)/2_1_floorplan.odb,slow))
$(eval $(call layout_rule,2_3_scan_swap,flow/scan_swap.tcl,$(FLOW_DIR)/2_2_pdn.odb,slow))
$(eval $(call layout_rule,3_place,flow/place.tcl flow/scan_stitch.tcl flow/spare_groups.tcl,$(FLOW_DIR)/2_3_scan_swap.odb,slow))
$(eval $(call layout_rule,4_cts,flow/cts.tcl,$(FLOW_DIR)/3_place.odb,slow fast))
$(eval $(call layout_rule,5_route,flow/route.tcl,$(FLOW_DIR)/4_cts.odb,slow fast))
$(eval $(call layout_rule,6_final,$(FINAL_SCRIPT),$(FINAL_INPUT),slow fast))

# Netlist, abstract and extraction of the final stage, written beside its
# database
$(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.lef $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.def
	@test -s $@ || { echo "$@ is missing after the final stage"; exit 1; }

.PHONY: floorplan place cts route final
floorplan: $(FLOW_DIR)/2_3_scan_swap.def
place: $(FLOW_DIR)/3_place.def
cts: $(FLOW_DIR)/4_cts.def
route: $(FLOW_DIR)/5_route.def
final: $(FLOW_DIR)/6_final.def

# ----------------------------------------------------------------------------
# Release 1.0
# ----------------------------------------------------------------------------
# The flow above, on the RTL in rtl/, builds the layout of release 1.0. Its
# routed and final DEF must equal that release's byte for byte.
RELEASE_HASHES := eco/release_1_0.sha256

# $(call same_as_release,FILE,HASHES,FOLDER,RELEASE)
define same_as_release
	@grep ' $(1)$$' $(2) | { cd $(3) && sha256sum --check --strict; } || \
	    { echo "FAIL  $(3)/$(1) differs from release $(4)'s"; exit 1; }
endef

.PHONY: release-1.0 base-route
release-1.0: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v
	$(call same_as_release,5_route.def,$(RELEASE_HASHES),$(FLOW_DIR),1.0)
	$(call same_as_release,6_final.def,$(RELEASE_HASHES),$(FLOW_DIR),1.0)

base-route: $(FLOW_DIR)/5_route.def
	$(call same_as_release,5_route.def,$(RELEASE_HASHES),$(FLOW_DIR),1.0)

# Fingerprints of a release's routed and final DEF, from a build of its own
# commit: make release-hashes RELEASE_FLOW=FOLDER RELEASE_ROUTE=STAGE
# RELEASE_HASHES=FILE
RELEASE_ROUTE ?= 5_route

.PHONY: release-hashes
release-hashes:
	@test -n "$(RELEASE_FLOW)" || { echo "RELEASE_FLOW is the flow folder of a build of the release"; exit 1; }
	{ echo '# SHA-256 of the routed and final DEF of the release, written by make release-hashes'; \
	  cd $(RELEASE_FLOW) && sha256sum $(RELEASE_ROUTE).def 6_final.def; } > $(RELEASE_HASHES).new
	mv $(RELEASE_HASHES).new $(RELEASE_HASHES)

# ----------------------------------------------------------------------------
# Release 1.1: the VERTICES counter by ECO
# ----------------------------------------------------------------------------
# The RTL and test changes are patches in eco/, applied to a copy of the
# design's sources, whose cases are generated again by the patched model.
# The ECO works on the routed database of release 1.0, in a flow folder of
# its own, and has its own sign-off configuration.
ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_FLOW    := $(ECO_DIR)/flow
ECO_PATCHES := eco/vertices_counter.patch eco/vertices_tests.patch
ECO_FAULTS  := $(sort $(wildcard tests/faults/*.patch eco/faults/*.patch))
# Faults that re-create the two data faults mended in B0 and the derivative
MEND_FAULTS := $(sort $(wildcard eco/mend_faults/*.patch))
ECO_INPUTS   = $(sort $(shell find rtl model tb tests -type f -not -name '*.pyc') design.json)
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(DESIGN_RTL))
ECO_SIGNOFF := signoff/mtf_refit_eco.toml

# $(call eco_make,TARGETS)
eco_make = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" SIGNOFF=$(ECO_SIGNOFF) \
	FINAL_FROM=7_2_eco_route ECO_BASE=$(FLOW_DIR)/5_route.odb BASE_FLOW=$(FLOW_DIR) $(1)

ifeq ($(ECO_BASE),)
$(ECO_DIR)/keys/src.key: FORCE
	$(call content_key,$(ECO_INPUTS) $(ECO_PATCHES) $(ECO_FAULTS) scripts/eco_design.py,$(ECO_SRC))

# Fault patches of the copy name its files.
$(ECO_SRC)/design.json: $(ECO_DIR)/keys/src.key
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/faults
	cp -r rtl model tb tests design.json $(ECO_SRC)/
	for change in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$change || exit 1; done
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py > $(abspath $(ECO_DIR))/cases.log
	for fault in $(ECO_FAULTS); do \
	    sed -E 's#^(---|\+\+\+) (a|b)/#\1 \2/$(ECO_SRC)/#' $$fault > $(ECO_SRC)/faults/$$(basename $$fault) || exit 1; done
	$(PYTHON) scripts/eco_design.py --prefix $(ECO_SRC) design.json > $@.new
	mv $@.new $@

.PHONY: eco-src eco eco-final eco-model-check eco-reset-check
eco-src: $(ECO_SRC)/design.json

eco: eco-src base-route
	$(call eco_make,$(ECO_FLOW)/7_2_eco_route.def)

eco-final: eco-src base-route
	$(call eco_make,$(ECO_FLOW)/6_final.gds $(ECO_FLOW)/6_final.v)

# Release 1.1 rebuilt and proved equal to that release's routed and final DEF
RELEASE_1_1_HASHES := eco/release_1_1.sha256

.PHONY: release-1.1 eco-route
release-1.1: release-1.0 eco-final
	$(call same_as_release,7_2_eco_route.def,$(RELEASE_1_1_HASHES),$(ECO_FLOW),1.1)
	$(call same_as_release,6_final.def,$(RELEASE_1_1_HASHES),$(ECO_FLOW),1.1)

eco-route: eco
	$(call same_as_release,7_2_eco_route.def,$(RELEASE_1_1_HASHES),$(ECO_FLOW),1.1)

# Release 1.2 rebuilt and proved equal to that release's spare stage and
# final DEF
RELEASE_1_2_HASHES := eco/release_1_2.sha256

.PHONY: release-1.2
release-1.2: release-1.1 spare-final
	$(call same_as_release,8_2_spare_route.def,$(RELEASE_1_2_HASHES),$(SPARE_FLOW),1.2)
	$(call same_as_release,6_final.def,$(RELEASE_1_2_HASHES),$(SPARE_FLOW),1.2)

# Release 1.3 rebuilt and proved equal to that release's metal-only routing
# and final DEF
RELEASE_1_3_HASHES := eco/release_1_3.sha256

.PHONY: release-1.3
release-1.3: release-1.2 metal-final
	$(call same_as_release,9_2_metal_route.def,$(RELEASE_1_3_HASHES),$(METAL_FLOW),1.3)
	$(call same_as_release,6_final.def,$(RELEASE_1_3_HASHES),$(METAL_FLOW),1.3)

eco-model-check: eco-src
	cd $(ECO_SRC) && $(PYTHON) model/check_model.py

# The four-state reset check on the copy as it stands, so that a fault
# planted in it is kept
eco-reset-check:
	$(MAKE) --no-print-directory reset-check RTL_FILES="$(ECO_RTL)" CHECK_DIR=$(ECO_DIR)/checks
else
# Inside the ECO's flow folder: new cones into the base's routed database,
# then placed, clocked, stitched, repaired and routed
export ECO_BASE
$(eval $(call layout_rule,7_2_eco_route,flow/eco.tcl scripts/eco_cones.py,$(ECO_BASE:.odb=.def) $(NETLIST),slow fast))
endif

# ----------------------------------------------------------------------------
# Release 1.2: spare cells by ECO
# ----------------------------------------------------------------------------
# Groups of spare cells go into the routed database of release 1.1, before
# its fill, in a flow folder of their own. The netlist and RTL stay those of
# release 1.1.
SPARE_DIR     := build/spare
SPARE_FLOW    := $(SPARE_DIR)/flow
SPARE_SIGNOFF := signoff/mtf_refit_spare.toml

# $(call spare_make,TARGETS)
spare_make = $(MAKE) --no-print-directory FLOW_DIR=$(SPARE_FLOW) RTL_FILES="$(ECO_RTL)" SIGNOFF=$(SPARE_SIGNOFF) \
	FINAL_FROM=8_2_spare_route SPARE_BASE=$(ECO_FLOW)/7_2_eco_route.odb BASE_FLOW=$(FLOW_DIR) \
	PICTURE_GROUPS='^$(SPARE_PREFIX)([0-9]+)_' $(1)

ifeq ($(SPARE_BASE),)
.PHONY: spare spare-final
spare: eco-route
	$(call spare_make,$(SPARE_FLOW)/8_2_spare_route.def)

spare-final: eco-route
	$(call spare_make,$(SPARE_FLOW)/6_final.gds $(SPARE_FLOW)/6_final.v)

# The spare check and its bad case on the final layout of release 1.2
.PHONY: spare-checks
spare-checks: spare-final
	$(call spare_make,spare-check spare-check-bad)
else
export SPARE_BASE
$(eval $(call layout_rule,8_2_spare_route,flow/spare.tcl flow/spare_groups.tcl scripts/rerouted_nets.py,$(SPARE_BASE:.odb=.def),slow fast))
endif

# ----------------------------------------------------------------------------
# Release 1.3: drop counters cleared by a write, in the metal layers only
# ----------------------------------------------------------------------------
# The RTL and test changes of release 1.3 are patches in eco/ on top of
# release 1.1's, applied to a copy of the sources of their own. The change
# is made from the spare cells of release 1.2's final layout, in a flow
# folder of its own, and keeps every cell, fill and tap in its place.
METAL_DIR     := build/metal
METAL_SRC     := $(METAL_DIR)/src
METAL_FLOW    := $(METAL_DIR)/flow
METAL_PATCHES ?= $(ECO_PATCHES) eco/drop_clear.patch eco/drop_clear_tests.patch
# Later test changes of the two-lane block: response times, entry
# opportunities and the table slot sweep
METAL_TESTS   := eco/bench_timing_tests.patch
METAL_RTL     := $(addprefix $(METAL_SRC)/,$(DESIGN_RTL))
METAL_SIGNOFF := signoff/mtf_refit_metal.toml
METAL_CHANGE  := eco/drop_clear_gates.txt

# $(call metal_make,TARGETS)
metal_make = $(MAKE) --no-print-directory FLOW_DIR=$(METAL_FLOW) RTL_FILES="$(METAL_RTL)" SIGNOFF=$(METAL_SIGNOFF) \
	FINAL_FROM=9_2_metal_route FINAL_SCRIPT=flow/metal_final.tcl FINAL_INPUT=$(METAL_FLOW)/9_2_metal_route.def METAL_BASE=$(SPARE_FLOW)/6_final.odb BASE_FLOW=$(FLOW_DIR) \
	PICTURE_GROUPS='^$(SPARE_PREFIX)([0-9]+)_' PICTURE_NETS=$(METAL_FLOW)/reports/9_metal.new_nets.rpt $(1)

ifeq ($(METAL_BASE),)
$(METAL_DIR)/keys/src.key: FORCE
	$(call content_key,$(ECO_INPUTS) $(METAL_PATCHES) $(METAL_TESTS) $(ECO_FAULTS) scripts/eco_design.py,$(METAL_SRC))

$(METAL_SRC)/design.json: $(METAL_DIR)/keys/src.key
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)/faults
	cp -r rtl model tb tests design.json $(METAL_SRC)/
	for change in $(METAL_PATCHES) $(METAL_TESTS); do patch -s -p1 -d $(METAL_SRC) < $$change || exit 1; done
	cd $(METAL_SRC) && $(PYTHON) model/gen_cases.py > $(abspath $(METAL_DIR))/cases.log
	for fault in $(ECO_FAULTS); do \
	    sed -E 's#^(---|\+\+\+) (a|b)/#\1 \2/$(METAL_SRC)/#' $$fault > $(METAL_SRC)/faults/$$(basename $$fault) || exit 1; done
	$(PYTHON) scripts/eco_design.py --prefix $(METAL_SRC) design.json > $@.new
	mv $@.new $@

.PHONY: metal-src metal-synth metal metal-final metal-model-check
metal-src: $(METAL_SRC)/design.json

metal-synth: metal-src
	$(call metal_make,$(METAL_FLOW)/1_synth/$(TOP).v)

metal: metal-synth release-1.2
	$(call metal_make,$(METAL_FLOW)/9_2_metal_route.def)

metal-final: metal-synth release-1.2
	$(call metal_make,$(METAL_FLOW)/6_final.gds $(METAL_FLOW)/6_final.v)

metal-model-check: metal-src
	cd $(METAL_SRC) && $(PYTHON) model/check_model.py

# The four-state reset check on the copy as it stands, so that a fault
# planted in it is kept
.PHONY: metal-reset-check
metal-reset-check:
	$(MAKE) --no-print-directory reset-check RTL_FILES="$(METAL_RTL)" CHECK_DIR=$(METAL_DIR)/checks
else
# Inside the flow folder of release 1.3: the change on spares, then its
# routing with every other wire held
export METAL_BASE METAL_CHANGE FINAL_INPUT
$(eval $(call layout_rule,9_1_metal_patch,flow/metal_patch.tcl scripts/metal_change.py,$(METAL_BASE:.odb=.def) $(NETLIST) $(METAL_CHANGE),slow fast))

# The routing stage works on a copy read from the DEF, and writes the DEF
# alone, which the final stage reads.
$(STAMPS)/9_2_metal_route.key: $(FLOW_DIR)/9_1_metal_patch.def FORCE
	$(call content_key,$(FLOW_DIR)/9_1_metal_patch.def flow/metal_route.tcl scripts/held_wires.py $(FLOW_COMMON) $(MACRO_LIBS),slow fast $(DONT_USE) $(LIBS_SLOW) $(LIBS_FAST) $(call layout_stage,SCRIPT,LOG))

$(FLOW_DIR)/9_2_metal_route.def: $(STAMPS)/9_2_metal_route.key
	FLOW_CORNERS='slow fast' $(call layout_stage,flow/metal_route.tcl,$(LOGS)/9_2_metal_route.log)
endif

# ----------------------------------------------------------------------------
# Pin files of drop-in layouts
# ----------------------------------------------------------------------------
# A drop-in layout copies the header, die area and pins of the layout that it
# replaces from a committed pin file, so that its flow needs no build of
# that layout. PREFIX-pins writes the file, PREFIX-pins-check proves it equal
# to a new extraction, and PREFIX-pins-check-bad must fail on a copy of the
# layout with the clock pin moved by one track.
# $(call pin_file_rules,PREFIX,FILE,DEF,RELEASE,RELEASE_TARGET,FOLDER)
define pin_file_rules
.PHONY: $(1)-pins $(1)-pins-check $(1)-pins-check-bad
$(1)-pins: $(5)
	$$(PYTHON) scripts/outline_pins.py --source "$(4)'s final layout" --target $(1)-pins $(3) > $(2).new
	mv $(2).new $(2)

$(1)-pins-check: $(5)
	@mkdir -p $(6)
	$$(PYTHON) scripts/outline_pins.py --source "$(4)'s final layout" --target $(1)-pins $(3) > $(6)/pins.def
	@cmp $(6)/pins.def $(2) || { echo "FAIL  $(2) differs from $(4)'s final DEF"; exit 1; }
	@echo "PASS  $(2) holds the outline and pins of $(4)'s final DEF"

$(1)-pins-check-bad: $(5)
	@mkdir -p $(6)/pins_bad
	$$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); at = text.index("\n    - clk + NET clk"); found = re.compile(r"\+ PLACED \( (\d+) (\d+) \) N").search(text, at); sys.stdout.write(text[:found.start()] + "+ PLACED ( %s %d ) N" % (found.group(1), int(found.group(2)) + 48) + text[found.end():])' \
	    $(3) > $(6)/pins_bad/moved.def
	$$(PYTHON) scripts/outline_pins.py --source "$(4)'s final layout" --target $(1)-pins $(6)/pins_bad/moved.def > $(6)/pins_bad/pins.def
	@if cmp -s $(6)/pins_bad/pins.def $(2); then \
	    echo "FAIL  the pin file check passed a layout with the clock pin moved by one track"; exit 1; fi
	@echo "PASS  the pin file check rejects a layout with the clock pin moved by one track"
endef

# ----------------------------------------------------------------------------
# Three-lane derivative
# ----------------------------------------------------------------------------
# The derivative is release 1.3's function at three lanes, on a layout of
# its own, with the mends of the table write under an AXI reset and of the
# refused neighbor strobe. Its sources are a copy of release 1.3's with the
# patches in derivative/ and the mends applied, and its cases are written by
# the model at three lanes. The flow is the block's own, run with the
# level's settings. Release 2.0, the derivative without the mends, is built
# with THREE_DIR=$(RELEASE_2_0_DIR) THREE_MENDS=.
THREE_DIR     ?= build/three_lane
THREE_SRC     := $(THREE_DIR)/src
THREE_FLOW    := $(THREE_DIR)/flow
THREE_MENDS   ?= eco/data_faults.patch derivative/data_faults_tests.patch
THREE_PATCHES ?= $(METAL_PATCHES) eco/revision_cells.patch derivative/three_lane.patch derivative/three_lane_tests.patch \
	derivative/bench_timing_tests.patch $(THREE_MENDS)
THREE_FAULTS   = $(sort $(ECO_FAULTS) $(wildcard derivative/faults/*.patch) $(if $(THREE_MENDS),$(MEND_FAULTS)))
THREE_SIGNOFF := signoff/mtf_refit_3lane.toml
THREE_RTL      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(THREE_SRC)/design.json"))["files"]))')

# $(call three_make,TARGETS)
three_make = $(MAKE) --no-print-directory FLOW_DIR=$(THREE_FLOW) RTL_FILES="$(THREE_RTL)" SIGNOFF=$(THREE_SIGNOFF) \
	LEVEL=mtf_refit_3lane OUTLINE_DEF=$(THREE_OUTLINE) HANDOFF=$(THREE_DIR)/handoff HANDOFF_CHECK=$(THREE_DIR)/handoff_check PICTURE_DOC=doc/images/layout_3lane.png \
	PICTURE_GROUPS='^$(SPARE_PREFIX)([0-9]+)_' $(1)

$(THREE_DIR)/keys/src.key: FORCE
	$(call content_key,$(ECO_INPUTS) $(THREE_PATCHES) $(THREE_FAULTS) scripts/eco_design.py,$(THREE_SRC))

# The patched design description lists the derivative's own files.
$(THREE_SRC)/design.json: $(THREE_DIR)/keys/src.key
	rm -rf $(THREE_SRC) && mkdir -p $(THREE_SRC)/faults
	cp -r rtl model tb tests design.json $(THREE_SRC)/
	for change in $(THREE_PATCHES); do patch -s -p1 -d $(THREE_SRC) < $$change || exit 1; done
	cd $(THREE_SRC) && $(PYTHON) model/gen_cases.py --lanes 3 > $(abspath $(THREE_DIR))/cases.log
	for fault in $(THREE_FAULTS); do \
	    sed -E 's#^(---|\+\+\+) (a|b)/#\1 \2/$(THREE_SRC)/#' $$fault > $(THREE_SRC)/faults/$$(basename $$fault) || exit 1; done
	$(PYTHON) scripts/eco_design.py --prefix $(THREE_SRC) $(THREE_SRC)/design.json > $@.new
	mv $@.new $@

.PHONY: three-lane-src three-lane-synth three-lane-place three-lane-final
.PHONY: three-lane-model-check three-lane-function three-lane-reset-check
three-lane-src: $(THREE_SRC)/design.json

three-lane-synth: three-lane-src
	$(call three_make,$(THREE_FLOW)/1_synth/$(TOP).v)

three-lane-place: three-lane-src
	$(call three_make,$(THREE_FLOW)/3_place.def)

three-lane-final: three-lane-src
	$(call three_make,$(THREE_FLOW)/6_final.gds $(THREE_FLOW)/6_final.v)

# Feed points at the bump sites over the derivative's die, from its power
# grid. The configuration's copy is rewritten only by this target.
THREE_POWER := signoff/mtf_refit_3lane.power.toml

.PHONY: three-lane-bumps
three-lane-bumps: three-lane-src
	$(call three_make,$(THREE_FLOW)/2_2_pdn.def)
	{ printf '%s\n' '# ============================================================================' \
	      '# mtf_refit_3lane.power.toml: bump feed points of the derivative'"'"'s die' \
	      '# ============================================================================' '' \
	      '# Written by make three-lane-bumps (scripts/bump_sources.tcl with' \
	      '# BUMP_PITCH=40) from the power grid of the derivative'"'"'s flow: a 40 um' \
	      '# lattice with VDD and VSS in a checkerboard, three points across each' \
	      '# bump'"'"'s footprint on the M9 strap of its net.' '[power]'; \
	  BUMP_DEF=$(THREE_FLOW)/2_2_pdn.def BUMP_PITCH=40 LEVEL=mtf_refit_3lane \
	      $(OPENROAD) scripts/bump_sources.tcl 2>&1 | grep -v '^\[INFO\|^generated-by\|^wrote'; } > $(THREE_POWER).new
	grep -q '^sources.VSS' $(THREE_POWER).new
	mv $(THREE_POWER).new $(THREE_POWER)

# The derivative's flow copies the outline and pins of release 2.0's final
# DEF, so that release 2.2 takes release 2.0's slot in the processor.
RELEASE_2_0_DIR    := build/release_2_0
THREE_PINS    := derivative/release_2_0_pins.def
THREE_OUTLINE ?= $(THREE_PINS)
$(eval $(call pin_file_rules,three-lane,$(THREE_PINS),$(RELEASE_2_0_DIR)/flow/6_final.def,release 2.0,release-2.0,$(THREE_DIR)/checks))

# Release 2.0 is the derivative's first layout, without the mends, built in
# a folder of its own, and release 2.2 the derivative's layout with them.
# The routed and final DEF of each must equal the release's byte for byte.
RELEASE_2_0_HASHES := derivative/release_2_0.sha256
THREE_2_2_HASHES   := derivative/release_2_2.sha256

.PHONY: release-2.0 three-lane-2.2
release-2.0:
	$(MAKE) --no-print-directory THREE_DIR=$(RELEASE_2_0_DIR) THREE_MENDS= THREE_OUTLINE= three-lane-final
	$(call same_as_release,5_route.def,$(RELEASE_2_0_HASHES),$(RELEASE_2_0_DIR)/flow,2.0)
	$(call same_as_release,6_final.def,$(RELEASE_2_0_HASHES),$(RELEASE_2_0_DIR)/flow,2.0)

three-lane-2.2: three-lane-final
	$(call same_as_release,5_route.def,$(THREE_2_2_HASHES),$(THREE_FLOW),2.2)
	$(call same_as_release,6_final.def,$(THREE_2_2_HASHES),$(THREE_FLOW),2.2)

# Sign-off of the derivative's layout, then the project's own checks on it
.PHONY: signoff-3lane handoff-3lane
signoff-3lane: release-2.0 three-lane-2.2 three-lane-pins-check three-lane-pins-check-bad $(MACRO_LIBS)
	signoff run $(THREE_SIGNOFF) --out build/signoff/$(basename $(notdir $(THREE_SIGNOFF))) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory three-lane-checks handoff-3lane

# The own checks on the derivative's layout, which read its sign-off run
.PHONY: three-lane-checks
three-lane-checks: three-lane-final
	$(call three_make,own-checks spare-check spare-check-bad check-floorplan-routed lookup-slack lookup-slack-bad \
	    lane-check lane-check-bad lane-check-mismatch lane-check-netlist lane-check-netlist-bad picture)

# The derivative's hand-off views and their checks, from its sign-off run
handoff-3lane: three-lane-final
	$(call three_make,handoff handoff-check handoff-check-bad)

# The derivative's share of CI: lock, design, bench, coverage and mutants,
# and the flow through placement with the placed netlist proved equal to the
# RTL, early sign-off and the floorplan check
.PHONY: three-lane-ci
three-lane-ci: three-lane-src $(MACRO_LIBS)
	signoff run $(THREE_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/three_lane_ci
	$(call three_make,place equivalence early check-floorplan)

three-lane-model-check: three-lane-src
	cd $(THREE_SRC) && $(PYTHON) model/check_model.py

three-lane-function: three-lane-src
	signoff run $(THREE_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/checks/three_lane_function

# The four-state reset check on the copy as it stands, so that a fault
# planted in it is kept
three-lane-reset-check:
	$(MAKE) --no-print-directory reset-check RTL_FILES="$(THREE_RTL)" CHECK_DIR=$(THREE_DIR)/checks

# ----------------------------------------------------------------------------
# Revision B0
# ----------------------------------------------------------------------------
# Revision B0 is release 1.3's function on a new layout of the same outline,
# pins and pin order, with its revision in STATUS set to 2 by metal-set
# cells, and with the mends of the table write under an AXI reset and of the
# refused neighbor strobe. Its sources are a copy of release 1.3's with the
# patches in b0/ and the mends applied. Its flow takes the outline and pins
# from b0/release_1_3_pins.def, the part of release 1.3's final layout that
# make b0-pins writes. Release 2.1, B0 without the mends, is built with
# B0_DIR=$(RELEASE_2_1_DIR) B0_MENDS= and the outline of release 1.3's
# final DEF itself, as it was released.
B0_DIR      ?= build/b0
B0_SRC      := $(B0_DIR)/src
B0_FLOW     := $(B0_DIR)/flow
B0_MENDS    ?= eco/data_faults.patch b0/data_faults_tests.patch
B0_PATCHES  ?= $(METAL_PATCHES) eco/revision_cells.patch b0/revision_2.patch b0/stub_valid_gates.patch $(METAL_TESTS) \
	b0/revision_2_tests.patch $(B0_MENDS)
B0_FAULTS    = $(sort $(ECO_FAULTS) $(if $(B0_MENDS),$(MEND_FAULTS)))
B0_SIGNOFF  := signoff/mtf_refit_b0.toml
B0_RTL       = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(B0_SRC)/design.json"))["files"]))')
B0_PINS     := b0/release_1_3_pins.def
B0_OUTLINE  ?= $(B0_PINS)
B0_OUTLINE_1_3 := $(METAL_FLOW)/6_final.def

# Synthesis weighs 1% of power as 2% of area, on the activity of the
# workload run at the top's ports.
B0_SYNTH_POWER := 2
B0_ACTIVITY    := $(B0_DIR)/activity/workload.vcd

# $(call b0_make,TARGETS)
b0_make = $(MAKE) --no-print-directory FLOW_DIR=$(B0_FLOW) RTL_FILES="$(B0_RTL)" SIGNOFF=$(B0_SIGNOFF) \
	LEVEL=mtf_refit_b0 OUTLINE_DEF=$(B0_OUTLINE) FLOW_SDC=constraints/mtf_refit_b0.flow.sdc \
	SYNTH_POWER=$(B0_SYNTH_POWER) SYNTH_ACTIVITY=$(B0_ACTIVITY) HANDOFF=$(B0_DIR)/handoff HANDOFF_CHECK=$(B0_DIR)/handoff_check \
	PICTURE_DOC=doc/images/layout_b0.png PICTURE_GROUPS='^$(SPARE_PREFIX)([0-9]+)_' $(1)

# The workload run of B0's bench, dumped for synthesis
$(B0_ACTIVITY): $(B0_SRC)/design.json
	@mkdir -p $(@D)
	$(call clock_gate_model,$(@D)/clock_gate_cell.sv)
	printf '%s\n' $(B0_RTL) $(BENCH_MODELS) $(@D)/clock_gate_cell.sv $(B0_SRC)/tb/mtf_refit_tb.sv > $(@D)/files.f
	$(call activity_dump,$(@D)/files.f,mtf_refit_tb,$@.new,+case=workload +cases=$(B0_SRC)/tests/cases +period_ns=1,$(@D)/run.log) || \
	    { tail -3 $(@D)/run.log; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/run.log || { echo "FAIL  the workload run did not pass"; tail -3 $(@D)/run.log; exit 1; }
	mv $@.new $@

$(B0_DIR)/keys/src.key: FORCE
	$(call content_key,$(ECO_INPUTS) $(B0_PATCHES) $(B0_FAULTS) scripts/eco_design.py,$(B0_SRC))

$(B0_SRC)/design.json: $(B0_DIR)/keys/src.key
	rm -rf $(B0_SRC) && mkdir -p $(B0_SRC)/faults
	cp -r rtl model tb tests design.json $(B0_SRC)/
	for change in $(B0_PATCHES); do patch -s -p1 -d $(B0_SRC) < $$change || exit 1; done
	cd $(B0_SRC) && $(PYTHON) model/gen_cases.py > $(abspath $(B0_DIR))/cases.log
	for fault in $(B0_FAULTS); do \
	    sed -E 's#^(---|\+\+\+) (a|b)/#\1 \2/$(B0_SRC)/#' $$fault > $(B0_SRC)/faults/$$(basename $$fault) || exit 1; done
	$(PYTHON) scripts/eco_design.py --prefix $(B0_SRC) $(B0_SRC)/design.json > $@.new
	mv $@.new $@

.PHONY: b0-src b0-synth b0-place b0-route b0-final b0-model-check b0-function b0-reset-check
b0-src: $(B0_SRC)/design.json

b0-synth: b0-src $(B0_ACTIVITY)
	$(call b0_make,$(B0_FLOW)/1_synth/$(TOP).v)

b0-place: b0-src $(B0_ACTIVITY)
	$(call b0_make,$(B0_FLOW)/3_place.def)

b0-route: b0-src $(B0_ACTIVITY)
	$(call b0_make,$(B0_FLOW)/5_route.def)

b0-final: b0-src $(B0_ACTIVITY)
	$(call b0_make,$(B0_FLOW)/6_final.gds $(B0_FLOW)/6_final.v)

# The outline and pins that B0's flow copies, taken from release 1.3's final
# DEF (pin file rules below)
$(eval $(call pin_file_rules,b0,$(B0_PINS),$(METAL_FLOW)/6_final.def,release 1.3,release-1.3,$(B0_DIR)/checks))

b0-model-check: b0-src
	cd $(B0_SRC) && $(PYTHON) model/check_model.py

b0-function: b0-src
	signoff run $(B0_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/checks/b0_function

# The four-state reset check on the copy as it stands, so that a fault
# planted in it is kept
b0-reset-check:
	$(MAKE) --no-print-directory reset-check RTL_FILES="$(B0_RTL)" CHECK_DIR=$(B0_DIR)/checks

# The cases of B0's copy equal those of release 1.3's sources with the same
# mends but for the revision in STATUS reads. A copy with one stimulus word
# changed must fail.
B0_CASES_BAD  := $(B0_DIR)/checks/cases_bad
B0_REFERENCE  := $(B0_DIR)/reference
B0_REF_CASES   = $(if $(B0_MENDS),$(B0_REFERENCE),$(METAL_SRC))/tests/cases

$(B0_DIR)/keys/reference.key: FORCE
	$(call content_key,$(ECO_INPUTS) $(METAL_PATCHES) $(METAL_TESTS) $(B0_MENDS),$(B0_REFERENCE))

$(B0_REFERENCE)/design.json: $(B0_DIR)/keys/reference.key
	rm -rf $(B0_REFERENCE) && mkdir -p $(B0_REFERENCE)
	cp -r rtl model tb tests design.json $(B0_REFERENCE)/
	for change in $(METAL_PATCHES) $(METAL_TESTS) $(B0_MENDS); do patch -s -p1 -d $(B0_REFERENCE) < $$change || exit 1; done
	cd $(B0_REFERENCE) && $(PYTHON) model/gen_cases.py > $(abspath $(B0_DIR))/reference_cases.log

.PHONY: b0-reference
b0-reference: $(if $(B0_MENDS),$(B0_REFERENCE)/design.json,metal-src)

.PHONY: b0-cases b0-cases-bad
b0-cases: b0-src b0-reference
	$(PYTHON) scripts/compare_cases.py --reference $(B0_REF_CASES) --candidate $(B0_SRC)/tests/cases --revision 1:2

b0-cases-bad: b0-src b0-reference
	rm -rf $(B0_CASES_BAD) && mkdir -p $(B0_CASES_BAD) && cp -r $(B0_SRC)/tests/cases $(B0_CASES_BAD)/
	$(PYTHON) -c 'import sys; path = sys.argv[1]; lines = open(path).read().split("\n"); word = lines[1001]; lines[1001] = word[:-1] + "%x" % (int(word[-1], 16) ^ 1); open(path, "w").write("\n".join(lines))' $(B0_CASES_BAD)/cases/workload/stim.hex
	@if $(PYTHON) scripts/compare_cases.py --reference $(B0_REF_CASES) --candidate $(B0_CASES_BAD)/cases \
	    --revision 1:2 > $(B0_CASES_BAD)/compare.log 2>&1; then \
	    echo "FAIL  the case comparison passed a copy with a changed stimulus word"; exit 1; fi
	@grep '^FAIL' $(B0_CASES_BAD)/compare.log | head -3
	@grep -q '^FAIL.*workload.*stim.hex' $(B0_CASES_BAD)/compare.log || \
	    { echo "FAIL  the changed stimulus word failed for another reason"; exit 1; }
	@echo "PASS  the case comparison rejects a copy with a changed stimulus word"

# B0's abstract has the outline, pins and covered layers of release 1.3's,
# built in the same run. A copy of B0's with the clock pin moved by one
# track must fail.
B0_LEF_BAD := $(B0_DIR)/checks/lef_bad

.PHONY: b0-lef b0-lef-bad
b0-lef: b0-final
	$(call metal_make,build/handoff/$(TOP).lef)
	$(call b0_make,$(B0_DIR)/handoff/$(TOP).lef)
	$(PYTHON) scripts/compare_lef.py build/handoff/$(TOP).lef $(B0_DIR)/handoff/$(TOP).lef

b0-lef-bad: b0-lef
	@mkdir -p $(B0_LEF_BAD)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); at = text.index("  PIN clk\n"); rect = re.compile(r"RECT  (\S+) (\S+) (\S+) (\S+) ;"); found = rect.search(text, at); x0, y0, x1, y1 = (float(value) for value in found.groups()); sys.stdout.write(text[:found.start()] + "RECT  %g %g %g %g ;" % (x0, y0 + 0.048, x1, y1 + 0.048) + text[found.end():])' \
	    $(B0_DIR)/handoff/$(TOP).lef > $(B0_LEF_BAD)/$(TOP).lef
	@if $(PYTHON) scripts/compare_lef.py build/handoff/$(TOP).lef $(B0_LEF_BAD)/$(TOP).lef > $(B0_LEF_BAD)/compare.log 2>&1; then \
	    echo "FAIL  the abstract comparison passed a clock pin moved by one track"; exit 1; fi
	@grep '^FAIL' $(B0_LEF_BAD)/compare.log | head -2
	@grep -q '^FAIL  pin clk:' $(B0_LEF_BAD)/compare.log || { echo "FAIL  the moved pin failed for another reason"; exit 1; }
	@echo "PASS  the abstract comparison rejects a clock pin moved by one track"

# The clock gates of the stub banks' word-valid bits change no function:
# B0's placed netlist is proved equal to B0's sources without them. The
# proof is no evidence as it stands: guided by the synthesis stages of B0's
# own sources, the checker also passes each bad reference below, so these two
# targets stay out of the release's checks, and the bad one is a listed
# miss (README, section 8).
B0_UNGATED := $(B0_DIR)/ungated

.PHONY: b0-gating-equivalence
b0-gating-equivalence: b0-place
	rm -rf $(B0_UNGATED) && mkdir -p $(B0_UNGATED) && cp -r $(B0_SRC)/rtl $(B0_UNGATED)/
	patch -s -R -p1 -d $(B0_UNGATED) < b0/stub_valid_gates.patch
	! grep -q u_valid_gate $(B0_UNGATED)/rtl/stub_bank.sv
	$(call b0_make,equivalence RTL_FILES="$(patsubst $(B0_SRC)/%,$(B0_UNGATED)/%,$(B0_RTL))" EQ_NAME=gating_equivalence)

# Bad references, each the ungated sources with one fault of
# scripts/stub_bank_mutant.py, must be refused: the proof must end with not
# equivalent (exit 1), not with no answer. Run with make -k to see each.
B0_GATING_MUTANTS := no_clear no_quarter0_write no_read_data

.PHONY: b0-gating-equivalence-bad
b0-gating-equivalence-bad: $(addprefix b0-gating-bad-,$(B0_GATING_MUTANTS))

b0-gating-bad-%: b0-place
	rm -rf $(B0_DIR)/ungated_$* && mkdir -p $(B0_DIR)/ungated_$* && cp -r $(B0_SRC)/rtl $(B0_DIR)/ungated_$*/
	patch -s -R -p1 -d $(B0_DIR)/ungated_$* < b0/stub_valid_gates.patch
	$(PYTHON) scripts/stub_bank_mutant.py $* $(B0_DIR)/ungated_$*/rtl/stub_bank.sv
	@if $(call b0_make,equivalence RTL_FILES="$(patsubst $(B0_SRC)/%,$(B0_DIR)/ungated_$*/%,$(B0_RTL))" EQ_NAME=gating_bad_$*) \
	    > $(B0_DIR)/ungated_$*/make.log 2>&1; then \
	    echo "FAIL  the gating proof passed the reference with fault $*"; exit 1; fi
	@$(call equivalence_verdict,$(B0_FLOW)/logs/gating_bad_$*.log)
	@$(call equivalence_refused,$(B0_FLOW)/logs/gating_bad_$*.log) || \
	    { echo "FAIL  the gating proof gave no answer of not equivalent for fault $*"; exit 1; }
	@echo "PASS  the gating proof refuses the reference with fault $*"

# B0's share of CI: its sources and model self-check, lock, design, bench,
# coverage and mutants, and the flow through placement with B0's settings
# and constraints, the placed netlist proved equal to the RTL, early
# sign-off and the floorplan check
.PHONY: b0-ci
b0-ci: b0-src $(MACRO_LIBS)
	cd $(B0_SRC) && $(PYTHON) model/check_model.py
	$(MAKE) --no-print-directory b0-cases b0-cases-bad
	signoff run $(B0_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/b0_ci
	$(MAKE) --no-print-directory b0-reset-check
	$(call b0_make,lane-check lane-check-mismatch)
	$(MAKE) --no-print-directory b0-place
	$(call b0_make,equivalence early check-floorplan)

# Release 2.1 is B0's first layout, without the mends, built in a folder of
# its own, and release 2.2 B0's layout with them. The routed and final DEF
# of each must equal the release's byte for byte.
RELEASE_2_1_DIR    := build/release_2_1
RELEASE_2_1_HASHES := b0/release_2_1.sha256
B0_2_2_HASHES      := b0/release_2_2.sha256

.PHONY: release-2.1 b0-2.2 release-2.2
release-2.1: release-1.3
	$(MAKE) --no-print-directory B0_DIR=$(RELEASE_2_1_DIR) B0_MENDS= B0_OUTLINE=$(B0_OUTLINE_1_3) b0-final
	$(call same_as_release,5_route.def,$(RELEASE_2_1_HASHES),$(RELEASE_2_1_DIR)/flow,2.1)
	$(call same_as_release,6_final.def,$(RELEASE_2_1_HASHES),$(RELEASE_2_1_DIR)/flow,2.1)

b0-2.2: b0-final
	$(call same_as_release,5_route.def,$(B0_2_2_HASHES),$(B0_FLOW),2.2)
	$(call same_as_release,6_final.def,$(B0_2_2_HASHES),$(B0_FLOW),2.2)

release-2.2: b0-2.2 three-lane-2.2

# Sign-off of B0's layout, then the project's own checks and hand-off views
.PHONY: signoff-b0 b0-checks handoff-b0
signoff-b0: release-1.3 b0-2.2 b0-pins-check b0-pins-check-bad $(MACRO_LIBS)
	signoff run $(B0_SIGNOFF) --out build/signoff/$(basename $(notdir $(B0_SIGNOFF))) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory b0-checks handoff-b0

b0-checks: b0-final
	$(MAKE) --no-print-directory b0-cases b0-cases-bad b0-lef b0-lef-bad
	$(call b0_make,own-checks spare-check spare-check-bad check-floorplan-routed check-floorplan-routed-bad check-floorplan-bad \
	    lookup-slack lookup-slack-bad \
	    lane-check lane-check-bad lane-check-mismatch lane-check-netlist lane-check-netlist-bad picture)

handoff-b0: b0-final
	$(call b0_make,handoff handoff-check handoff-check-bad)

# ----------------------------------------------------------------------------
# Equivalence of the placed, stitched netlist with the RTL
# ----------------------------------------------------------------------------
EQ_NAME ?= equivalence
EQ_DIR  ?= $(FLOW_DIR)/$(EQ_NAME)

.PHONY: equivalence
equivalence: $(EQ_DIR)/equivalent

$(STAMPS)/$(EQ_NAME).key: $(FLOW_DIR)/3_place.def FORCE
	$(call content_key,$(RTL_FILES) $(MACRO_MODELS) $(FLOW_DIR)/3_place.v $(SYNTH_DIR)/stages/ladder.txt $(EQUIV_JOB),$(LIBS_SLOW) $(call synth_reference,OUT,FINDINGS,LOG) $(call equivalence,FOLDER,LOG))

$(EQ_DIR)/equivalent: $(STAMPS)/$(EQ_NAME).key
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call synth_reference,$(EQ_DIR)/in/reference.v,$(EQ_DIR)/in/findings.txt,$(LOGS)/$(EQ_NAME)_reference.log)
	$(PYTHON) scripts/drop_output.py --top $(TOP) --port scan_out $(FLOW_DIR)/3_place.v $(EQ_DIR)/in/netlist.v
	$(call equivalence_job,$(EQ_DIR),$(SYNTH_DIR)/stages)
	$(call equivalence,$(EQ_DIR),$(LOGS)/$(EQ_NAME).log) || { tail -3 $(abspath $(LOGS))/$(EQ_NAME).log; exit 1; }
	@tail -1 $(LOGS)/$(EQ_NAME).log
	touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
OPENROAD := openroad -no_init -no_splash -exit
REPORTS  := $(FLOW_DIR)/reports

# Floorplan and scan targets: the floorplan's sizes, then the placed design
.PHONY: check-floorplan
check-floorplan: $(FLOW_DIR)/2_1_floorplan.def $(FLOW_DIR)/3_place.def
	@mkdir -p $(REPORTS)
	CHECK_SCOPE=floorplan CHECK_DEF=$(FLOW_DIR)/2_1_floorplan.def \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee $(REPORTS)/check_floorplan.rpt
	CHECK_SCOPE=placed CHECK_DEF=$(FLOW_DIR)/3_place.def \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee -a $(REPORTS)/check_floorplan.rpt

# The same rules on the routed layout, for the floorplan note's figures
.PHONY: check-floorplan-routed
check-floorplan-routed: $(FLOW_DIR)/6_final.def
	@mkdir -p $(REPORTS)
	CHECK_SCOPE=placed CHECK_DEF=$< \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee $(REPORTS)/check_floorplan_routed.rpt
	@grep -q ' 0 failed$$' $(REPORTS)/check_floorplan_routed.rpt

# The routed check must reject a copy of the layout whose ports scan_out[9]
# and scan_out[10] take each other's drivers, on those two chains alone.
ROUTED_BAD := $(REPORTS)/check_floorplan_routed_bad

.PHONY: check-floorplan-routed-bad
check-floorplan-routed-bad: $(FLOW_DIR)/6_final.def
	@mkdir -p $(ROUTED_BAD)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); line = re.compile(r"^(    - scan_out\[(9|10)\] \( PIN scan_out\[\2\] \) )(\(.*)$$", re.M); found = list(line.finditer(text)); assert len(found) == 2, "the nets of scan_out[9] and [10] not found once each"; a, b = found; sys.stdout.write(text[:a.start()] + a.group(1) + b.group(3) + text[a.end():b.start()] + b.group(1) + a.group(3) + text[b.end():])' \
	    $< > $(ROUTED_BAD)/swapped.def
	@if CHECK_SCOPE=placed CHECK_DEF=$(ROUTED_BAD)/swapped.def $(OPENROAD) scripts/check_floorplan.tcl > $(ROUTED_BAD)/check.log 2>&1; then \
	    echo "FAIL  the routed floorplan check passed chains 9 and 10 with swapped ends"; exit 1; fi
	@grep -v '^\[INFO' $(ROUTED_BAD)/check.log > $(ROUTED_BAD)/check.rpt
	@grep '^FAIL' $(ROUTED_BAD)/check.rpt
	@grep -q '^FAIL  scan chain 9:' $(ROUTED_BAD)/check.rpt && grep -q '^FAIL  scan chain 10:' $(ROUTED_BAD)/check.rpt && \
	    grep -q ' 2 failed$$' $(ROUTED_BAD)/check.rpt || { echo "FAIL  the swapped chain ends were not found as two failed chains"; exit 1; }
	@echo "PASS  the routed floorplan check rejects chains 9 and 10 with swapped ends"

# The check must reject a known bad floorplan on the rules it breaks.
BAD_CASE := tests/cases/floorplan_bad/bad.def

.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(REPORTS)
	@for scope in floorplan placed; do \
	    if CHECK_SCOPE=$$scope CHECK_DEF=$(BAD_CASE) $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(REPORTS)/check_floorplan_bad.$$scope.rpt 2>&1; then \
	        echo "FAIL  the floorplan check passed $(BAD_CASE) in scope $$scope"; exit 1; fi; \
	done
	@grep -h '^FAIL' $(REPORTS)/check_floorplan_bad.*.rpt | sort -u
	@for rule in 'stands upright' 'every port on its edge' 'outline aspect' 'macro halo' 'above M7'; do \
	    grep -q "^FAIL .*$$rule" $(REPORTS)/check_floorplan_bad.*.rpt || \
	        { echo "FAIL  the bad case did not fail on: $$rule"; exit 1; }; \
	done
	@echo "PASS  the floorplan check rejects $(BAD_CASE)"

# Sign-off's constraint and tap checks on the placed design
.PHONY: early
early: $(FLOW_DIR)/3_place.def $(MACRO_LIBS)
	signoff run $(SIGNOFF) --early $(FLOW_DIR)/3_place.def

# The layout's share of CI
.PHONY: ci-layout
ci-layout: place equivalence early check-floorplan check-floorplan-bad

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------
CHECK_DIR  := build/checks
BENCH_MODELS := rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_128x64.sv

.PHONY: model-check
model-check:
	$(PYTHON) model/check_model.py

# Lock, design, bench, coverage and mutants of the sign-off
.PHONY: function
function: metal-src
	signoff run $(METAL_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/function

# The lane check takes the level's own sources and its lane count from the
# level's settings, and fails when the sources' lane instances or STATUS
# lane field disagree with that count. The extra return stage of gain bank
# 4, planted in a copy, must fail it on that bank alone.
LANE_CHECK_RTL   = $(patsubst %/,%,$(dir $(filter %/lookup_xbar.sv,$(RTL_FILES))))
LANE_CHECK_DIR   = $(abspath $(CHECK_DIR))/lane$(LEVEL_SUFFIX)

# $(call lane_check,RTL,FOLDER,LANES)
lane_check = RTL_DIR=$(abspath $(1)) LANES="$(3)" BUILD_DIR=$(2) tests/run_lane_check.sh

.PHONY: lane-check lane-check-bad lane-check-mismatch
lane-check:
	@test -n "$(LANE_CHECK_RTL)" || { echo "FAIL  RTL_FILES holds no lookup_xbar.sv"; exit 1; }
	$(call lane_check,$(LANE_CHECK_RTL),$(LANE_CHECK_DIR),$(LANES))

lane-check-bad:
	@test -n "$(LANE_CHECK_RTL)" || { echo "FAIL  RTL_FILES holds no lookup_xbar.sv"; exit 1; }
	rm -rf $(LANE_CHECK_DIR)/bad && mkdir -p $(LANE_CHECK_DIR)/bad && cp -r $(LANE_CHECK_RTL) $(LANE_CHECK_DIR)/bad/rtl
	cd $(LANE_CHECK_DIR)/bad && patch -s -p1 < $(abspath tests/faults/farthest_bank_return_register.patch)
	@if $(call lane_check,$(LANE_CHECK_DIR)/bad/rtl,$(LANE_CHECK_DIR)/bad,$(LANES)) > $(LANE_CHECK_DIR)/bad/check.log 2>&1; then \
	    echo "FAIL  the lane check passed the RTL with the late gain bank 4"; exit 1; fi
	@grep '^lane check' $(LANE_CHECK_DIR)/bad/check.log
	@grep -q "^lane check LANES=$(LANES): $(LANES) lanes in the lookup table and $(LANES) in the step table, lookups not of 4 cycles: gain4, steps not of 13 cycles: none$$" \
	    $(LANE_CHECK_DIR)/bad/check.log || { echo "FAIL  the bad case failed for another reason"; exit 1; }
	@echo "PASS  the lane check rejects the RTL with the late gain bank 4"

# A lane count one above the level's disagrees with the sources' lane
# instances and STATUS field, and a copy whose STATUS lane field reads one
# less than its LANES disagrees in that field alone. Both must fail.
LANE_MISMATCH_DIR = $(LANE_CHECK_DIR)/mismatch

lane-check-mismatch:
	@test -n "$(LANE_CHECK_RTL)" || { echo "FAIL  RTL_FILES holds no lookup_xbar.sv"; exit 1; }
	rm -rf $(LANE_MISMATCH_DIR) && mkdir -p $(LANE_MISMATCH_DIR) && cp -r $(LANE_CHECK_RTL) $(LANE_MISMATCH_DIR)/rtl
	@if $(call lane_check,$(LANE_CHECK_RTL),$(LANE_MISMATCH_DIR)/count,$$(( $(LANES) + 1 ))) > $(LANE_MISMATCH_DIR)/count.log 2>&1; then \
	    echo "FAIL  the lane check passed LANES = $$(( $(LANES) + 1 )) on sources of $(LANES) lanes"; exit 1; fi
	@grep -q "^lane check sources: $(LANES) lane instances, STATUS\[7:4\] = $(LANES), LANES = $$(( $(LANES) + 1 ))$$" $(LANE_MISMATCH_DIR)/count.log || \
	    { echo "FAIL  the wrong lane count failed for another reason"; tail -3 $(LANE_MISMATCH_DIR)/count.log; exit 1; }
	@grep '^lane check' $(LANE_MISMATCH_DIR)/count.log
	sed -i 's/4.(LANES)/4'"'"'(LANES - 1)/' $(LANE_MISMATCH_DIR)/rtl/axi_regs.sv
	@grep -q "4'(LANES - 1)" $(LANE_MISMATCH_DIR)/rtl/axi_regs.sv || { echo "FAIL  the STATUS lane field was not found in axi_regs.sv"; exit 1; }
	@if $(call lane_check,$(LANE_MISMATCH_DIR)/rtl,$(LANE_MISMATCH_DIR)/status,$(LANES)) > $(LANE_MISMATCH_DIR)/status.log 2>&1; then \
	    echo "FAIL  the lane check passed sources whose STATUS lane field reads $$(( $(LANES) - 1 ))"; exit 1; fi
	@grep -q "^lane check sources: $(LANES) lane instances, STATUS\[7:4\] = $$(( $(LANES) - 1 )), LANES = $(LANES)$$" $(LANE_MISMATCH_DIR)/status.log || \
	    { echo "FAIL  the wrong STATUS field failed for another reason"; tail -3 $(LANE_MISMATCH_DIR)/status.log; exit 1; }
	@grep '^lane check' $(LANE_MISMATCH_DIR)/status.log
	@echo "PASS  the lane check rejects a lane count or a STATUS lane field that disagrees with the sources"

# Four-state simulation: no control output is unknown after reset. The bad
# case removes the phase counter's reset and must fail.
RESET_DIR := $(CHECK_DIR)/reset

# Paths stay relative: a copy of the project must simulate its own RTL.
$(RESET_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	$(call clock_gate_model,$(RESET_DIR)/clock_gate_cell.sv)
	printf '%s\n' $(RTL_FILES) $(BENCH_MODELS) $(RESET_DIR)/clock_gate_cell.sv tests/reset_x_tb.sv > $@

.PHONY: reset-check
reset-check: $(RESET_DIR)/files.f
	$(call four_state_sim,$(RESET_DIR)/files.f,reset_x_tb,$(RESET_DIR)/reset.log) || { tail -5 $(RESET_DIR)/reset.log; exit 1; }
	@grep 'RESET CHECK' $(RESET_DIR)/reset.log

.PHONY: reset-check-bad
reset-check-bad: $(RESET_DIR)/files.f
	rm -rf $(RESET_DIR)/bad && mkdir -p $(RESET_DIR)/bad && cp -r rtl $(RESET_DIR)/bad/
	cd $(RESET_DIR)/bad && patch -s -p1 < $(abspath tests/faults/phase_without_reset.patch)
	sed 's|^rtl/|$(RESET_DIR)/bad/rtl/|' $(RESET_DIR)/files.f > $(RESET_DIR)/bad/files.f
	@if $(call four_state_sim,$(RESET_DIR)/bad/files.f,reset_x_tb,$(RESET_DIR)/bad/reset.log); then \
	    echo "FAIL  the reset check passed the RTL without the phase counter's reset"; exit 1; fi
	@grep -q 'unknown control output' $(RESET_DIR)/bad/reset.log || \
	    { echo "FAIL  the bad case failed for another reason"; tail -5 $(RESET_DIR)/bad/reset.log; exit 1; }
	@echo "PASS  the reset check rejects the RTL without the phase counter's reset"

# Everything that CI runs: the model self-checks of the earlier sources,
# the checks' bad inputs that need no layout, and the two delivered
# products, B0 and the derivative
.PHONY: ci
ci: tools-present model-check eco-model-check metal-model-check reset-check reset-check-bad check-floorplan-bad b0-ci three-lane-ci \
	power-breakdown-bad

# ----------------------------------------------------------------------------
# Power estimate of a layout stage
# ----------------------------------------------------------------------------
# A stage's power at the slow corner on the activity that a sign-off run
# recorded, by kind of cell and by unit, to judge a layout change before
# sign-off: make power-estimate ESTIMATE_STAGE=4_cts ESTIMATE_ACTIVITY=FILE
ESTIMATE_STAGE    ?= 5_route
ESTIMATE_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl

.PHONY: power-estimate
power-estimate:
	@test -s $(FLOW_DIR)/$(ESTIMATE_STAGE).odb || { echo "FAIL  $(FLOW_DIR)/$(ESTIMATE_STAGE).odb is missing"; exit 1; }
	@test -s $(ESTIMATE_ACTIVITY) || { echo "FAIL  $(ESTIMATE_ACTIVITY) is missing: a sign-off run's power check writes it"; exit 1; }
	@mkdir -p $(REPORTS)
	FLOW_CORNERS=slow ESTIMATE_STAGE=$(ESTIMATE_STAGE) ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) ESTIMATE_TABLE=$(REPORTS)/$(ESTIMATE_STAGE).power.tsv \
	    $(OPENROAD) -threads $(THREADS) flow/power_estimate.tcl > $(LOGS)/$(ESTIMATE_STAGE).power.log 2>&1 || { tail -3 $(LOGS)/$(ESTIMATE_STAGE).power.log; exit 1; }
	$(PYTHON) scripts/power_breakdown.py $(REPORTS)/$(ESTIMATE_STAGE).power.tsv | tee $(REPORTS)/$(ESTIMATE_STAGE).power.rpt

# The breakdown must refuse a table that it cannot read: here one whose
# switching power is not a number.
POWER_BAD_DIR := $(CHECK_DIR)/power_bad

.PHONY: power-breakdown-bad
power-breakdown-bad:
	@mkdir -p $(POWER_BAD_DIR)
	@printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_a\tINVx1_ASAP7_75t_L\t1e-06\tn/a\t1e-09\t1e-06\n' \
	    > $(POWER_BAD_DIR)/instances.tsv
	@if $(PYTHON) scripts/power_breakdown.py $(POWER_BAD_DIR)/instances.tsv > $(POWER_BAD_DIR)/breakdown.log 2>&1; then \
	    echo "FAIL  the power breakdown read a table with a power value that is not a number"; exit 1; fi
	@grep -q '^FAIL .*is not a number' $(POWER_BAD_DIR)/breakdown.log || \
	    { echo "FAIL  the bad table failed for another reason"; cat $(POWER_BAD_DIR)/breakdown.log; exit 1; }
	@cat $(POWER_BAD_DIR)/breakdown.log
	@echo "PASS  the power breakdown refuses a table that it cannot read"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
PICTURE_DOC ?= doc/images/layout.png

.PHONY: picture
picture: $(REPORTS)/layout.png $(PICTURE_DOC)

# The README's copy, reduced to 600 pixels and 64 colours
$(PICTURE_DOC): $(REPORTS)/layout.png
	@mkdir -p $(@D)
	convert $< -resize 600x -colors 64 -strip $@

$(REPORTS)/layout.png: $(FLOW_DIR)/6_final.def flow/picture.tcl
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_WIDTH=900 PICTURE_PNG=$@ $(if $(PICTURE_GROUPS),PICTURE_GROUPS='$(PICTURE_GROUPS)') \
	    $(if $(PICTURE_NETS),PICTURE_NETS=$(PICTURE_NETS)) \
	    $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def scripts/def_to_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/def_to_gds.py \
	    -rd design=$< -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    -rd gds="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    > $(LOGS)/6_gds.log 2>&1

final: $(FLOW_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
HANDOFF := build/handoff

# The views read sign-off's own extraction of the routed database, which
# its run leaves in its folder; the router's extraction has about 10% more
# wire capacitance. Sign-off extracts once for all corners.
HANDOFF_SPEF := $(SIGNOFF_OUT)/parasitics/SS.spef

$(HANDOFF_SPEF):
	@echo "$@ is written by the sign-off run: run make signoff first"; exit 1

include scripts/handoff.mk

# Liberty view of the routed block, one corner a session, with the input
# transitions that the specified driver gives at each pin
$(HANDOFF)/$(TOP)_%.lib: $(FLOW_DIR)/6_final.def $(HANDOFF_SPEF) scripts/handoff_transitions.tcl flow/timing_model.tcl $(MACRO_LIBS)
	@mkdir -p $(@D) $(LOGS)
	VIEW_CORNER=$* VIEW_DEF=$(FLOW_DIR)/6_final.def VIEW_SPEF=$(HANDOFF_SPEF) VIEW_TRANSITIONS=$(LOGS)/handoff_transitions_$*.tcl \
	    $(OPENROAD) scripts/handoff_transitions.tcl > $(LOGS)/handoff_transitions_$*.log 2>&1 || { tail -5 $(LOGS)/handoff_transitions_$*.log; exit 1; }
	VIEW_CORNER=$* VIEW_DEF=$(FLOW_DIR)/6_final.def VIEW_SPEF=$(HANDOFF_SPEF) VIEW_TRANSITIONS=$(LOGS)/handoff_transitions_$*.tcl VIEW_LIB=$@ \
	    $(OPENROAD) flow/timing_model.tcl > $(LOGS)/timing_model_$*.log 2>&1 || { tail -5 $(LOGS)/timing_model_$*.log; exit 1; }

.PHONY: handoff
handoff: $(FLOW_DIR)/6_final.gds $(HANDOFF)/$(TOP)_SS.lib $(HANDOFF)/$(TOP)_FF.lib $(HANDOFF)/$(TOP).sdc $(HANDOFF)/$(TOP).lef
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF)/$(TOP).gds
	cp $(FLOW_DIR)/6_final.v $(HANDOFF)/$(TOP).v
	cp $(HANDOFF_SPEF) $(HANDOFF)/$(TOP).spef
	cp doc/xchg_pin_order.txt doc/floorplan.rst doc/integration.rst $(HANDOFF)/
	@ls $(HANDOFF)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every release is built and proved equal to its fingerprint, and then the
# newest layout of each product is judged: revision B0 of the block and the
# three-lane derivative, each by sign-off, the project's own checks and its
# hand-off views. SIGNOFF_FLAGS=--record writes the runs into
# runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-1.3 signoff-1.2 signoff-1.1
signoff: release-1.3 release-2.0 release-2.1 release-2.2 $(MACRO_LIBS)
	$(MAKE) --no-print-directory signoff-b0 SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'
	$(MAKE) --no-print-directory signoff-3lane SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'

# Sign-off of release 1.3, the metal-only change, with its own checks and
# hand-off views
signoff-1.3: release-1.3 $(MACRO_LIBS)
	signoff run $(METAL_SIGNOFF) --out build/signoff/$(basename $(notdir $(METAL_SIGNOFF))) $(SIGNOFF_FLAGS)
	$(call metal_make,own-checks spare-check spare-check-bad check-floorplan-routed lookup-slack lookup-slack-bad \
	    lane-check lane-check-bad lane-check-mismatch lane-check-netlist lane-check-netlist-bad handoff handoff-check \
	    handoff-check-bad picture)

# Sign-off of release 1.2 as it was released
signoff-1.2: release-1.1 spare-final $(MACRO_LIBS)
	signoff run $(SPARE_SIGNOFF) --out build/signoff/$(basename $(notdir $(SPARE_SIGNOFF))) $(SIGNOFF_FLAGS)
	$(call spare_make,own-checks spare-check spare-check-bad check-floorplan-routed lookup-slack lookup-slack-bad \
	    lane-check-netlist lane-check-netlist-bad handoff handoff-check handoff-check-bad)

# Sign-off of release 1.1 as it was released
signoff-1.1: release-1.1 $(MACRO_LIBS)
	$(call eco_make,frozen-except frozen-except-bad)
	signoff run $(ECO_SIGNOFF) --out build/signoff/$(basename $(notdir $(ECO_SIGNOFF))) $(SIGNOFF_FLAGS)
	$(call eco_make,own-checks check-floorplan-routed lookup-slack lookup-slack-bad lane-check-netlist lane-check-netlist-bad handoff handoff-check handoff-check-bad)

# The placed netlist of the SLVT check is the base's in the ECO's folder,
# since the ECO does not place the design again.
BASE_FLOW ?= $(FLOW_DIR)
PLACED_NETLIST := $(BASE_FLOW)/3_place.v
include scripts/checks.mk

# The exceptions of the frozen check must list exactly the flops that the
# ECO adds to the tree and the cells that it removes. A changes report with
# one more removed cell must fail.
ECO_CHANGES := $(REPORTS)/7_eco.changes.rpt

.PHONY: frozen-except frozen-except-bad
frozen-except: $(FLOW_DIR)/7_2_eco_route.def
	$(PYTHON) scripts/frozen_except.py --check --changes $(ECO_CHANGES) --config $(SIGNOFF)

frozen-except-bad: $(FLOW_DIR)/7_2_eco_route.def
	@mkdir -p $(REPORTS)/bad
	{ cat $(ECO_CHANGES); echo 'removed  u_axi_regs.extra_cell INVx1_ASAP7_75t_L'; } > $(REPORTS)/bad/7_eco.changes.rpt
	@if $(PYTHON) scripts/frozen_except.py --check --changes $(REPORTS)/bad/7_eco.changes.rpt --config $(SIGNOFF); then \
	    echo "FAIL  the exception check passed a changes report with a cell that the configuration lacks"; exit 1; fi
	@echo "PASS  the exception check rejects a changes report with one more removed cell"
include scripts/lookup.mk
include scripts/lane_netlist.mk

.PHONY: clean
clean:
	rm -rf $(FLOW_DIR)
