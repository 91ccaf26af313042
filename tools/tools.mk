# Tool commands
# Every command line that names the synthesis, layout, simulation or equivalence tool stands here.
SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

SYNTH_RUN    = $(SYNTH_TOOL) tools/synth.tcl
LAYOUT_RUN   = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS)
