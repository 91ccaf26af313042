# Tool commands
# Every command line that names the synthesis, layout, simulation or equivalence tool stands here.
SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

SYNTH_RUN    = $(SYNTH_TOOL) tools/synth.tcl
LAYOUT_RUN   = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# Simulation in four states, netlist timing off: $(call simulate,LIST,TOP,PLUSARGS)
SIM_RUN      = $(SIM_TOOL) sim --threads $(THREADS) --seed 1 -nospecify
simulate     = $(SIM_RUN) -f $(1) --top $(2) $(3)

# Equivalence of a netlist with the RTL: $(call equivalence_ref,FOLDER), $(call equivalence_job,FOLDER), then
# EQUIV_RUN in FOLDER. The checker refuses inputs in its working folder, so they go into FOLDER/in.
EQUIV_BUDGET_S  := 1800
equivalence_ref  = $(SYNTH_TOOL) ref --top $(RTL_TOP) $(foreach lib,$(LIBS_SLOW),--lib $(lib)) --remove-port scan_out \
                   --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES)
equivalence_job  = printf '%s\n' "$$EQUIV_JOB" > $(1)/job.yaml
EQUIV_RUN        = $(EQUIV_TOOL) --config job.yaml

# Job of the check. The reference's findings name no unknown value since the slot table's engine choice is
# bounded, and an x of the RTL would still take any value. With two clocks the glitch rule is off, and the
# crossings are left to sign-off.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $(RTL_TOP)
verilog_design2_top: $(RTL_TOP)
liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIBS_SLOW)))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [core_clk, fabric_clk]
control_rule: off
constants: {scan_en: 0}
hints: [in/stages]
threads: $(THREADS)
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: report.json
log_file: check.log
endef
export EQUIV_JOB
comma := ,
space := $(subst ,, )
