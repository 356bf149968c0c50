# Tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# Synthesis reads SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT, SYNTH_THREADS, SYNTH_VT and SYNTH_BLACKBOXES
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route runs one stage script a call, with the router's own settings applied to each loaded design
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(FLOW_THREADS)
export ROUTER_SETTINGS := tools/router_settings.tcl

# Equivalence: reference from the RTL, then the job
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --threads $(FLOW_THREADS)
EQUIV_RUN = $(EQUIV_TOOL) --config
EQUIV_JOB_TEMPLATE := tools/equivalence_job.yaml

# Name of the equivalence target after the checker
.PHONY: eqcheck-tile
eqcheck-tile: equivalence-tile

# Tools that the machine must provide
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr eqcheck poppy; do command -v $$tool >/dev/null || { echo "missing tool $$tool"; exit 1; }; done
