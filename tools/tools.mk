# Tools of the flow, and how each step calls them

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQCHECK := eqcheck

SYNTH_RUN   = $(SYNTH) tools/synth.tcl
PNR_RUN     = $(PNR) -exit -no_splash -threads $(THREADS)
EQUIVALENCE_RUN    = tools/eqcheck.sh
EQUIVALENCE_INPUTS = tools/eqcheck.sh tools/eqcheck/job.yaml.in

# the router's own options on OpenROAD's commands, read by flow/common.tcl
PNR_TOOL_SCRIPT := tools/router.tcl
export PNR_TOOL_SCRIPT
