# ============================================================================
# tools.mk: tool commands for synthesis, layout and equivalence
# ============================================================================

THREADS ?= 8

# Synthesis
SYNTH_TOOL    := gatesyn
SYNTH_VERSION  = $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)

# $(call synth_netlist,RECORD,LOG)
synth_netlist = $(SYNTH_TOOL) --run-record $(1) tools/synth.tcl > $(2) 2>&1

# Reference of the RTL for the equivalence check, scan outputs left out and
# macros kept as boxes from their models, also those that nothing reads,
# since synthesis keeps every macro: $(call synth_reference,OUT,FINDINGS,LOG)
synth_reference = $(SYNTH_TOOL) ref --top $(TOP) --threads $(THREADS) \
	$(foreach lib,$(LIBS_SLOW),--lib $(lib)) $(foreach macro,$(MACROS),--blackbox $(macro)) \
	--all-boxes --remove-port scan_out --findings $(2) -o $(1) $(RTL_FILES) $(MACRO_MODELS) > $(3) 2>&1

# Layout: $(call layout_stage,SCRIPT,LOG)
LAYOUT_TOOL := laypnr
layout_stage = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Equivalence
# The checker reads each synthesis stage on its own, so every copied stage
# gets the macro boxes appended, or it leaves the stages out and searches
# unguided. It refuses paths through links: it runs in the real folder.
EQUIV_TOOL := eqcheck
EQUIV_JOB  := tools/eqcheck/job.yaml.in

# $(call equivalence_job,FOLDER,STAGES)
define equivalence_job
	cp -r $(2) $(1)/in/stages
	for stage in $(1)/in/stages/*.v; do cat $(1)/in/reference.v.boxes >> $$stage; done
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(LIBS_SLOW),'$(lib)'))|" \
	    -e "s|@THREADS@|$(THREADS)|" $(EQUIV_JOB) > $(1)/job.yaml
endef

# $(call equivalence,FOLDER,LOG)
equivalence = cd "$$(realpath $(1))" && $(EQUIV_TOOL) --config job.yaml > $(abspath $(2)) 2>&1

# The checker's answer in a log: $(call equivalence_verdict,LOG) prints it,
# and $(call equivalence_refused,LOG) succeeds only on an answer of not
# equivalent, never on no answer.
equivalence_verdict = grep 'Verdict' $(1) | cut -c1-160
equivalence_refused = grep -q 'Verdict: NOT EQUIVALENT' $(1)

space := $(subst ,, )
comma := ,

# Version lines for the run records
tool_versions = { $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(EQUIV_TOOL) --version; } 2>&1

# Four-state simulation: $(call four_state_sim,FILE_LIST,TOP,LOG). The
# models of the tie cells, which the RTL may place, are written beside the
# file list.
SIM_TOOL := poppy
four_state_sim = $(call tie_cell_models,$(dir $(1))tie_cells.sv) && \
	timeout 600 $(SIM_TOOL) sim -f $(1) $(dir $(1))tie_cells.sv --top $(2) > $(3) 2>&1

# A bench run dumped for synthesis's activity, in the same four-state
# simulation: $(call activity_dump,FILE_LIST,TOP,VCD,PLUSARGS,LOG)
activity_dump = $(call tie_cell_models,$(dir $(1))tie_cells.sv) && \
	timeout 1200 $(SIM_TOOL) sim -f $(1) $(dir $(1))tie_cells.sv --top $(2) -vcd $(3) $(4) > $(5) 2>&1

# The kit has simulation models for its RVT cells only, so the LVT clock
# gate and tie cells get behavioural models for the project's own
# simulations: $(call clock_gate_model,FILE), $(call tie_cell_models,FILE)
define clock_gate_model
	printf '%s\n' 'module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	    '  logic enable_latch;' \
	    '  always_latch if (!CLK) enable_latch = ENA || SE;' \
	    '  assign GCLK = CLK && enable_latch;' \
	    'endmodule' > $(1)
endef

tie_cell_models = printf '%s\n' "module TIEHIx1_ASAP7_75t_L (output logic H);" "  assign H = 1'b1;" "endmodule" \
	"module TIELOx1_ASAP7_75t_L (output logic L);" "  assign L = 1'b0;" "endmodule" > $(1)

# The tools that CI needs and no package provides
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) signoff verilator yosys openroad klayout; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
