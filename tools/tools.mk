# Tools of the flow, and how each step calls them

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQCHECK := eqcheck

SYNTH_RUN   = $(SYNTH) tools/synth.tcl
PNR_RUN     = $(PNR) -exit -no_splash -threads $(THREADS)
EQUIVALENCE_RUN    = tools/eqcheck.sh
EQUIVALENCE_INPUTS = tools/eqcheck.sh tools/eqcheck/job.yaml.in
