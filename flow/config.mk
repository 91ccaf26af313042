# Flow settings

# Kit
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR        := $(PLATFORM_DIR)/lef

# Cell libraries per corner, LVT and SLVT for logic, RVT for the cells that the RTL instantiates
VT_TAGS        := L SL R
lib_group       = $(foreach vt,LVT SLVT RVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACROS         := fakeregfile_128x64 fakeram_256x128 fakeram7_256x256 fakeregfile_64x64
MACRO_LIBS     := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export LIBS_SLOW    := $(call lib_group,SS) $(MACRO_LIBS)
export LIBS_TYPICAL := $(call lib_group,TT) $(MACRO_LIBS)
export LIBS_FAST    := $(call lib_group,FF) $(MACRO_LIBS)

export TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS    := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS   := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
export CELL_GDS     := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export LAYER_TECH   := $(PLATFORM_DIR)/KLayout/asap7.lyt
export RC_TCL       := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules
export TRACKS_TCL   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cells kept out of every stage: sub-x1 drives, DFFHQx4 and the falling-edge flops (no scan twin),
# RVT (only the instantiated BIST select buffers and clock gates use it) and the scan flops until the swap
export DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* *_ASAP7_75t_R
export LOCKUP_CELL  := DLLx1_ASAP7_75t_L

# Synthesis
export SYNTH_EFFORT := high

# Floorplan
export DIE_WIDTH    := 420
export DIE_HEIGHT   := 210
export CORE_MARGIN  := 1.08
export SITE         := asap7sc7p5t
export TAP_CELL     := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE := 25
export MACRO_HALO   := 3.0
export WEST_STRIP   := 10
export PIN_STRIP    := 2.2

# Routing layers
export SIGNAL_LAYER_MIN := M2
export SIGNAL_LAYER_MAX := M7
export CLOCK_LAYER_MIN  := M4
export SUPPLY_LAYER_TOP := M9
export M6_ADJUSTMENT    := 0.10

# Placement
export PLACE_DENSITY := 0.62

# Clock tree
export CTS_BUFFER      := BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_L
export MACRO_CLOCK_LEAD_PS := 85
export EGRESS_CLOCK_LEAD_PS := 40
# Hold repair aims 8 ps past zero: sign-off read at most 6.0 ps less hold slack than the routed flow on the
# endpoints that the repair holds at its margin, over two layouts (make hold-offset), and 2 ps of guard covers
# what that largest offset moved between them. At 20 ps the repairs added 39,000 buffers.
export HOLD_MARGIN_PS := 8
# Routed repair aims past zero, since sign-off read 1 to 2 ps less slack than the router's extraction
export SETUP_MARGIN_PS := 10

# Finishing
# Fill cells of each threshold voltage, since the filler has to match the implant of its neighbours
export FILL_CELLS := $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                     DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
