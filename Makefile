# smb_extractor build

DESIGN      := smb_extractor
BUILD       ?= build
DESIGN_JSON ?= design.json
THREADS     ?= 4
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
PYTHON      ?= python3
PYTHON_EXE  ?= python3

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/hooks.mk
include flow/config.mk

export OUT      := $(abspath $(BUILD))/$(DESIGN)
export THREADS
STAMPS          := $(OUT)/stamps
LOGS            := $(OUT)/logs

# Sources from the design description
design_field     = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); v = d$(1); print(" ".join(v) if isinstance(v, list) else v)')
export RTL_TOP     := $(call design_field,["top"])
export RTL_FILES   := $(call design_field,["files"])
export RTL_INCDIRS := $(call design_field,["inc"])
export RTL_DEFINES := $(call design_field,.get("defines", []))

FLOW_SDC    := constraints/flow.sdc
MODE_SDC    := constraints/func.sdc constraints/bist.sdc constraints/shift.sdc
FLOW_SDCS   := constraints/smb_extractor.sdc $(FLOW_SDC)
SDC_FILES   := $(FLOW_SDCS) $(MODE_SDC)
export FLOW_SDC
FLOW_COMMON := flow/common.tcl flow/config.mk tools/tools.mk

layout = $(LAYOUT_RUN) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(2).log

.PHONY: all synth floorplan place cts route eco routed-check bus-report hold-offset finish gds views picture targets signoff clean
all: finish gds

# Content stamps: a stage runs again only when the bytes of its inputs change
# Built inputs are named relative to the build folder, so that a clone elsewhere that links the same
# folder finds its stages done.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS) $(LOGS)
	@sha256sum $(filter-out FORCE,$^) | sed 's#  $(OUT)/#  build/$(DESIGN)/#' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# Synthesis
$(STAMPS)/synth.sum: $(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl $(FLOW_SDCS) flow/config.mk tools/tools.mk
$(OUT)/1_synth.v: $(STAMPS)/synth.sum
	SYNTH_DIR=$(OUT)/synth SYNTH_SDC=$(FLOW_SDC) $(SYNTH_RUN) 2>&1 | tee $(LOGS)/1_synth.log
	cp $(OUT)/synth/1_synth.v $@
synth: $(OUT)/1_synth.v

# Floorplan: outline, rows, macros, pins and taps
$(STAMPS)/floorplan.sum: $(OUT)/1_synth.v flow/floorplan.tcl flow/pins.tcl $(FLOW_SDCS) $(FLOW_COMMON)
$(OUT)/2_1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call layout,floorplan,2_1_floorplan)

# Power grid
$(STAMPS)/pdn.sum: $(OUT)/2_1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
$(OUT)/2_2_pdn.odb: $(STAMPS)/pdn.sum
	$(call layout,pdn,2_2_pdn)

# Scan flop swap
$(STAMPS)/scan_swap.sum: $(OUT)/2_2_pdn.odb flow/scan_swap.tcl flow/scan_common.tcl $(FLOW_COMMON)
$(OUT)/2_3_scan_swap.odb: $(STAMPS)/scan_swap.sum
	$(call layout,scan_swap,2_3_scan_swap)
floorplan: $(OUT)/2_3_scan_swap.odb

# Global placement
$(STAMPS)/global_place.sum: $(OUT)/2_3_scan_swap.odb flow/global_place.tcl $(FLOW_SDCS) $(FLOW_COMMON)
$(OUT)/3_1_global_place.odb: $(STAMPS)/global_place.sum
	$(call layout,global_place,3_1_global_place)

# Scan stitch by location
$(STAMPS)/scan_stitch.sum: $(OUT)/3_1_global_place.odb flow/scan_stitch.tcl flow/scan_common.tcl $(FLOW_COMMON)
$(OUT)/3_2_scan_stitch.odb: $(STAMPS)/scan_stitch.sum
	$(call layout,scan_stitch,3_2_scan_stitch)

# Detailed placement and timing repair
$(STAMPS)/detail_place.sum: $(OUT)/3_2_scan_stitch.odb flow/detail_place.tcl $(FLOW_SDCS) $(FLOW_COMMON)
$(OUT)/3_3_place.odb: $(STAMPS)/detail_place.sum
	$(call layout,detail_place,3_3_place)
place: $(OUT)/3_3_place.odb $(OUT)/reports/place_timing.txt

# Placed timing per mode at the slow corner
$(OUT)/reports/place_timing.txt: $(OUT)/3_3_place.odb flow/report_timing.tcl $(SDC_FILES)
	for mode in func bist shift; do \
	    STAGE=3_3_place MODE=$$mode $(LAYOUT_RUN) flow/report_timing.tcl 2>&1 | tee $(LOGS)/3_4_report_$$mode.log; \
	done
	cat $(OUT)/reports/3_3_place_{func,bist,shift}.summary > $@

# Clock tree
$(STAMPS)/cts.sum: $(OUT)/3_3_place.odb flow/cts.tcl $(FLOW_SDCS) $(FLOW_COMMON)
$(OUT)/4_1_cts.odb: $(STAMPS)/cts.sum
	$(call layout,cts,4_1_cts)

# Timing repair after the tree, with the constraints read again
$(STAMPS)/repair.sum: $(OUT)/4_1_cts.odb flow/repair.tcl $(FLOW_SDCS) $(FLOW_COMMON)
$(OUT)/4_2_repair.odb: $(STAMPS)/repair.sum
	$(call layout,repair,4_2_repair)
cts: $(OUT)/4_2_repair.odb

# Global route
$(STAMPS)/global_route.sum: $(OUT)/4_2_repair.odb flow/global_route.tcl flow/route_setup.tcl flow/bus_layers.tcl $(BUS_BUDGET_HOOK) \
    $(NET_LAYERS_HOOK) tools/hooks.mk $(FLOW_SDCS) $(FLOW_COMMON)
$(OUT)/5_1_repair.odb: $(STAMPS)/global_route.sum
	$(call layout,global_route,5_1_repair)

# Global route of every net from the repaired placement, in a session of its own
$(STAMPS)/global_reroute.sum: $(OUT)/5_1_repair.odb flow/global_reroute.tcl flow/route_setup.tcl flow/bus_layers.tcl $(NET_LAYERS_HOOK) \
    tools/hooks.mk $(FLOW_SDCS) $(FLOW_COMMON)
$(OUT)/5_1_global_route.odb: $(STAMPS)/global_reroute.sum
	$(call layout,global_reroute,5_1_global_route)

# Detailed route and antenna repair
$(STAMPS)/detail_route.sum: $(OUT)/5_1_global_route.odb flow/detail_route.tcl flow/reroute.tcl $(FLOW_SDCS) $(FLOW_COMMON)
$(OUT)/5_2_route.odb: $(STAMPS)/detail_route.sum
	$(call layout,detail_route,5_2_route)
route: $(OUT)/5_2_route.odb

# Timing ECO on the routed database
$(STAMPS)/eco.sum: $(OUT)/5_2_route.odb flow/eco.tcl flow/reroute.tcl flow/bus_layers.tcl flow/bus_timing.tcl \
    flow/bus_repair.tcl $(FLOW_SDCS) $(FLOW_COMMON)
$(OUT)/5_3_eco.odb: $(STAMPS)/eco.sum
	$(call layout,eco,5_3_eco)
eco: $(OUT)/5_3_eco.odb

# Routed timing per mode, and the routed results against the open items
ROUTED := 5_3_eco
$(OUT)/reports/route_timing.txt: $(OUT)/$(ROUTED).odb flow/report_timing.tcl $(SDC_FILES)
	for mode in func bist shift; do \
	    STAGE=$(ROUTED) MODE=$$mode $(LAYOUT_RUN) flow/report_timing.tcl 2>&1 | tee $(LOGS)/5_4_report_$$mode.log; \
	done
	cat $(OUT)/reports/$(ROUTED)_{func,bist,shift}.summary > $@
routed-check: $(OUT)/reports/route_timing.txt
	tests/check_routed.sh $(OUT) $(ROUTED)

# Layers and wire delay of the cross-die buses on the routed layout, after the same report with a budget of 1 ps
# and the record bus claimed for M2 and M3, which must fail on both
bus-report: $(OUT)/$(ROUTED).odb flow/bus_report.tcl flow/bus_layers.tcl flow/bus_timing.tcl
	if STAGE=$(ROUTED) BUS_CASE=tests/cases/bus_budget.tcl $(LAYOUT_RUN) flow/bus_report.tcl > $(LOGS)/5_7_bus_case.log 2>&1; then \
	    echo "bus report passed a budget of 1 ps"; exit 1; \
	fi
	grep -q '^FAIL  bus_layers  .*over the budget of 1 ps' $(LOGS)/5_7_bus_case.log
	grep -q '^FAIL  bus_layers  record: .* on M2-M3' $(LOGS)/5_7_bus_case.log
	echo "bus report caught the budget of 1 ps and the record bus off its layers"
	STAGE=$(ROUTED) $(LAYOUT_RUN) flow/bus_report.tcl 2>&1 | tee $(LOGS)/5_7_bus_report.log

# Cells by unit in a window, and the nets across cuts of a channel, on the global route:
# make channel-study WINDOW="255 97 315 122" BAND="95 125" CUTS="265 286 303"
.PHONY: channel-study
channel-study: $(OUT)/5_1_global_route.odb flow/channel_units.tcl flow/channel_cut.tcl
	STAGE=5_1_global_route WINDOW="$(WINDOW)" $(LAYOUT_RUN) flow/channel_units.tcl 2>&1 | tee $(LOGS)/5_8_channel_units.log
	STAGE=5_1_global_route BAND="$(BAND)" CUTS="$(CUTS)" $(LAYOUT_RUN) flow/channel_cut.tcl 2>&1 | tee $(LOGS)/5_8_channel_cut.log

# Hold slack of the flow against a sign-off run's, endpoint by endpoint, which sets HOLD_MARGIN_PS:
# make hold-offset SIGNOFF_OUT=FOLDER, where FOLDER holds a sign-off run of this layout's slack check
HOLD_LIST_PS ?= 60
hold-offset: $(OUT)/$(ROUTED).odb flow/hold_endpoints.tcl flow/hold_offset.py
	test -d "$(SIGNOFF_OUT)/timing" || { echo "hold-offset: SIGNOFF_OUT must name a sign-off run with its timing"; exit 1; }
	STAGE=$(ROUTED) MODE=flow HOLD_LIST_PS=$(HOLD_LIST_PS) $(LAYOUT_RUN) flow/hold_endpoints.tcl 2>&1 | tee $(LOGS)/5_6_hold_endpoints.log
	$(PYTHON) flow/hold_offset.py $(OUT)/reports/$(ROUTED)_flow_hold_endpoints.tsv $(SIGNOFF_OUT) | tee $(OUT)/reports/hold_offset.txt

# Fill and final database
$(STAMPS)/finish.sum: $(OUT)/$(ROUTED).odb flow/finish.tcl $(FLOW_COMMON)
$(OUT)/6_final.odb: $(STAMPS)/finish.sum
	$(call layout,finish,6_final)
finish: $(OUT)/6_final.odb

# GDS merge
$(STAMPS)/gds.sum: $(OUT)/6_final.odb flow/gds_merge.py flow/config.mk
$(OUT)/6_final.gds: $(STAMPS)/gds.sum
	$(PYTHON_EXE) flow/gds_merge.py $(OUT)/6_final.def $@ 2>&1 | tee $(LOGS)/6_gds.log
gds: $(OUT)/6_final.gds

# Hand-off views from the final database: GDS, LEF, netlists, SPEF and Liberty per corner, SDC per mode, the pin
# file and the BIST macro map
VIEWS        := $(OUT)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func bist shift
$(STAMPS)/views.sum: $(OUT)/6_final.odb $(OUT)/6_final.gds flow/views.tcl flow/view_sdc.tcl flow/bist_map.tcl \
                     flow/pin_table.py flow/pins.tcl $(SDC_FILES) $(FLOW_COMMON)
$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views.sum
	mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner $(LAYOUT_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/8_views_$$corner.log; \
	done
	for mode in $(VIEW_MODES); do \
	    MODE=$$mode $(LAYOUT_RUN) flow/view_sdc.tcl 2>&1 | tee $(LOGS)/8_views_$$mode.log; \
	done
	$(LAYOUT_RUN) flow/bist_map.tcl 2>&1 | tee $(LOGS)/8_views_bist_map.log
	$(PYTHON) flow/pin_table.py $(OUT)/6_final.def flow/pins.tcl $(VIEWS)/$(DESIGN)_pins.csv 2>&1 | tee $(LOGS)/8_views_pins.log
	cp $(OUT)/6_final.gds $(VIEWS)/$(DESIGN).gds
views: $(VIEWS)/$(DESIGN).lef

# Picture of the finished layout, with the macros labelled by unit
$(OUT)/reports/6_final.png: $(OUT)/6_final.odb flow/picture.tcl
	STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl 2>&1 | tee $(LOGS)/6_picture.log
picture: $(OUT)/reports/6_final.png

# Floorplan and scan targets of the placed design, and the same check on a damaged copy, which must fail
targets: $(OUT)/3_3_place.odb
	$(LAYOUT_RUN) tests/check_targets.tcl 2>&1 | tee $(LOGS)/3_6_targets.log
	if TARGET_CASE=tests/cases/turned_macro.tcl $(LAYOUT_RUN) tests/check_targets.tcl > $(LOGS)/3_7_targets_case.log 2>&1; then \
	    echo "target check passed a turned macro"; exit 1; \
	else \
	    grep -E '^(FAIL|OPEN)' $(LOGS)/3_7_targets_case.log; echo "target check caught the turned macro"; \
	fi

# Timing model against the flat layout at every corner, then the fast model against the slow layout, which must fail
.PHONY: timing-model bist-map
timing-model: $(VIEWS)/$(DESIGN).lef tests/model/port_timing.tcl tests/model/check_model.py
	for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner $(LAYOUT_RUN) tests/model/port_timing.tcl 2>&1 | tee $(LOGS)/9_port_timing_$$corner.log; \
	    $(PYTHON) tests/model/check_model.py $(VIEWS)/$(DESIGN)_$$corner.lib $(OUT)/reports/port_timing_$$corner.csv \
	        2>&1 | tee $(LOGS)/9_timing_model_$$corner.log; \
	done
	if $(PYTHON) tests/model/check_model.py $(VIEWS)/$(DESIGN)_fast.lib $(OUT)/reports/port_timing_slow.csv \
	        > $(LOGS)/9_timing_model_case.log 2>&1; then \
	    echo "model check passed the fast model against the slow layout"; exit 1; \
	fi
	grep '^FAIL  timing_model' $(LOGS)/9_timing_model_case.log
	echo "model check caught the fast model against the slow layout"

# BIST macro map against the interface document, then a copy with two macros swapped, which must fail on both
bist-map: $(VIEWS)/$(DESIGN).lef tests/check_bist_map.py tests/cases/bist_map_swapped.sh doc/interface.rst
	$(PYTHON) tests/check_bist_map.py $(VIEWS)/$(DESIGN)_bist_map.csv doc/interface.rst 2>&1 | tee $(LOGS)/9_bist_map.log
	tests/cases/bist_map_swapped.sh $(VIEWS)/$(DESIGN)_bist_map.csv $(OUT)/reports/bist_map_swapped.csv
	if $(PYTHON) tests/check_bist_map.py $(OUT)/reports/bist_map_swapped.csv doc/interface.rst \
	        > $(LOGS)/9_bist_map_case.log 2>&1; then \
	    echo "map check passed swapped macros"; exit 1; \
	fi
	grep '^FAIL  macro 1[26]:' $(LOGS)/9_bist_map_case.log
	[ "$$(grep -c '^FAIL  macro 1[26]:' $(LOGS)/9_bist_map_case.log)" -eq 2 ]
	echo "map check caught the swapped macros"

# Sign-off of the finished layout, a run of some three hours at 8 jobs, then the project's own checks. The jobs
# are set apart from THREADS, so that the layout stays that of the flow's 4 threads.
signoff: $(OUT)/6_final.gds
	status=0; signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D build=$(BUILD) signoff/smb_extractor.toml || status=$$?; echo $$status > $(OUT)/signoff.status
	$(MAKE) -k checks
	exit $$(cat $(OUT)/signoff.status)

clean:
	rm -rf $(OUT)

# Project checks beside the sign-off command. CHECK_STAGE picks the layout that they read, the finished one by
# default, and CI gives them its routed one.
CHECK_STAGE  ?= 6_final
CHECK_NET    := $(OUT)/$(CHECK_STAGE).v
CHECK_TIME   := 1800
SIM          := $(OUT)/sim
CELL_MODELS  := $(SIM)/asap7_cells.v
MACRO_MODELS := $(wildcard models/*.v)
.PHONY: checks scan-sim reset-sim-rtl reset-sim slvt-share ir-groups equivalence equivalence-case

checks: scan-sim reset-sim slvt-share equivalence-case ir-groups timing-model bist-map bus-report

# Netlists of the routed and the finished layout
$(OUT)/$(ROUTED).v: $(OUT)/$(ROUTED).odb flow/write_netlist.tcl
	STAGE=$(ROUTED) $(LAYOUT_RUN) flow/write_netlist.tcl 2>&1 | tee $(LOGS)/5_5_netlist.log
$(OUT)/6_final.v: $(OUT)/6_final.odb

# Cell models under every threshold voltage name
$(CELL_MODELS): tests/gates/cell_models.sh
	mkdir -p $(SIM) $(LOGS)
	tests/gates/cell_models.sh $@

# Scan shift through every chain, then through a copy with chain 7 broken, which must fail on that chain alone
scan-sim: $(CHECK_NET) $(CELL_MODELS) tests/scan/scan_shift_tb.sv
	tests/scan/file_list.sh $(CHECK_NET) $(OUT)/reports/scan_chains.txt $(MACRO_MODELS) $(CELL_MODELS) > $(SIM)/scan.f
	timeout $(CHECK_TIME) $(call simulate,$(SIM)/scan.f,scan_shift_tb) 2>&1 | tee $(LOGS)/9_scan_shift.log
	grep -q '^SCAN PASS' $(LOGS)/9_scan_shift.log
	tests/cases/scan_broken_chain.sh $(CHECK_NET) $(OUT)/reports/scan_chains.txt $(SIM)/broken_chain.v
	tests/scan/file_list.sh $(SIM)/broken_chain.v $(OUT)/reports/scan_chains.txt $(MACRO_MODELS) $(CELL_MODELS) > $(SIM)/scan_case.f
	if timeout $(CHECK_TIME) $(call simulate,$(SIM)/scan_case.f,scan_shift_tb) > $(LOGS)/9_scan_case.log 2>&1; then \
	    echo "scan shift passed a broken chain"; exit 1; \
	fi
	grep '^FAIL chain' $(LOGS)/9_scan_case.log
	grep -q '^FAIL chain 7:' $(LOGS)/9_scan_case.log && [ "$$(grep -c '^PASS chain' $(LOGS)/9_scan_case.log)" -eq 15 ]
	echo "scan shift caught the broken chain"

# Control outputs after reset from an unknown state, at the minimum reset lengths and with a register access in
# flight, on the RTL, then on an RTL copy with the sweep flag left out of the reset, which must fail
reset-sim-rtl: $(CELL_MODELS) tests/reset/reset_x_tb.sv
	printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) tests/reset/reset_x_tb.sv > $(SIM)/reset_rtl.f
	for flight in "" +in_flight; do \
	    log=$(LOGS)/9_reset_rtl$${flight:+_in_flight}.log; \
	    timeout $(CHECK_TIME) $(call simulate,$(SIM)/reset_rtl.f,reset_x_tb,$$flight) 2>&1 | tee $$log; \
	    grep -q '^RESET PASS' $$log; \
	done
	tests/cases/reset_term_removed.sh $(SIM)/reset_case
	printf '%s\n' $(patsubst rtl/%,$(SIM)/reset_case/%,$(RTL_FILES)) $(MACRO_MODELS) $(CELL_MODELS) tests/reset/reset_x_tb.sv > $(SIM)/reset_case.f
	if timeout $(CHECK_TIME) $(call simulate,$(SIM)/reset_case.f,reset_x_tb) > $(LOGS)/9_reset_case.log 2>&1; then \
	    echo "reset check passed an RTL without the sweep reset"; exit 1; \
	fi
	grep -q '^FAIL core cycle' $(LOGS)/9_reset_case.log
	echo "reset check caught the missing reset term"

# The same on the netlist
reset-sim: reset-sim-rtl $(CHECK_NET)
	printf '%s\n' $(CHECK_NET) $(MACRO_MODELS) $(CELL_MODELS) tests/reset/reset_x_tb.sv > $(SIM)/reset_gates.f
	for flight in "" +in_flight; do \
	    log=$(LOGS)/9_reset_gates$${flight:+_in_flight}.log; \
	    timeout $(CHECK_TIME) $(call simulate,$(SIM)/reset_gates.f,reset_x_tb,$$flight) 2>&1 | tee $$log; \
	    grep -q '^RESET PASS' $$log; \
	done

# SLVT share and utilization, then the same count with every cell swapped to SLVT, which must fail
slvt-share: $(OUT)/$(CHECK_STAGE).odb flow/slvt_share.tcl
	STAGE=$(CHECK_STAGE) $(LAYOUT_RUN) flow/slvt_share.tcl 2>&1 | tee $(LOGS)/9_slvt_share.log
	if STAGE=$(CHECK_STAGE) SLVT_CASE=tests/cases/slvt_swap.tcl $(LAYOUT_RUN) flow/slvt_share.tcl > $(LOGS)/9_slvt_case.log 2>&1; then \
	    echo "share check passed an all-SLVT layout"; exit 1; \
	fi
	grep '^FAIL  slvt_share' $(LOGS)/9_slvt_case.log | grep -q 'above 35%'
	echo "share check caught the all-SLVT layout"

# Static IR drop of each BIST group, after a run with hot path-table macros, which must fail. IR_ACTIVITY sets one
# toggle rate for every net in place of the default activity.
IR_ACTIVITY ?=
ir-groups: $(OUT)/$(CHECK_STAGE).odb $(OUT)/$(ROUTED).odb flow/ir_groups.tcl constraints/bist.sdc
	if STAGE=$(CHECK_STAGE) IR_CASE=tests/cases/ir_hot_macro.tcl $(LAYOUT_RUN) flow/ir_groups.tcl > $(LOGS)/9_ir_case.log 2>&1; then \
	    echo "drop check passed hot macros"; exit 1; \
	fi
	grep -q '^FIGURE ir_drop_a_vdd_pct' $(LOGS)/9_ir_case.log && grep -q '^FAIL  ir_groups  [0-9]* rails' $(LOGS)/9_ir_case.log
	echo "drop check caught the hot macros"
	IR_ACTIVITY=$(IR_ACTIVITY) STAGE=$(CHECK_STAGE) $(LAYOUT_RUN) flow/ir_groups.tcl 2>&1 | tee $(LOGS)/9_ir_groups.log
	grep -q '^PASS  ir_groups' $(LOGS)/9_ir_groups.log

# Equivalence of CI's last netlist with the RTL
EQUIV := $(OUT)/equivalence
equivalence: $(OUT)/$(ROUTED).v $(OUT)/1_synth.v
	rm -rf $(EQUIV)
	mkdir -p $(EQUIV)/in
	$(call equivalence_ref,$(EQUIV)) 2>&1 | tee $(LOGS)/5_5_equivalence_ref.log
	tests/equivalence/strip_scan_out.sh $(OUT)/$(ROUTED).v $(EQUIV)/in/net.v
	cp -r $(OUT)/synth/stages $(EQUIV)/in/stages
	$(call equivalence_job,$(EQUIV))
	cd $(EQUIV) && timeout $(CHECK_TIME) $(EQUIV_RUN) 2>&1 | tee $(LOGS)/5_5_equivalence.log

# The same with ahb_hresp inverted, which must end as a difference and not as a failed run
equivalence-case: equivalence
	rm -rf $(EQUIV)_case
	mkdir -p $(EQUIV)_case/in
	cp -r $(EQUIV)/in/ref.v $(EQUIV)/in/ref.v.boxes $(EQUIV)/in/stages $(EQUIV)_case/in/
	tests/cases/equivalence_inverted_port.sh $(EQUIV)/in/net.v $(EQUIV)_case/in/net.v
	$(call equivalence_job,$(EQUIV)_case)
	status=0; cd $(EQUIV)_case && timeout $(CHECK_TIME) $(EQUIV_RUN) > $(LOGS)/5_6_equivalence_case.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence check of the inverted port ended with $$status, not 1"; exit 1; fi
	echo "equivalence check caught the inverted port"
