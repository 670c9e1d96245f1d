# ============================================================================
# asap7.mk : ASAP7 kit files and cells used by both levels
# ============================================================================

KIT_DIR         := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR     := $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR     := $(KIT_DIR)/lef

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

# LVT first: flops, clock gates and clock buffers come from the first flavour.
# SLVT is open to synthesis and repair, and its share is held by the checks.
KIT_VT          := L R SL

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

# The fakeram views are typical only and are read at every corner, so the
# constraints derate them by 10%.
kit_libs = $(foreach vt,$(KIT_VT), \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

KIT_MACROS      := fakeram_256x128 fakeram7_256x32 fakeram7_64x28
KIT_MACRO_LIBS  := $(foreach m,$(KIT_MACROS),$(KIT_LIB_DIR)/$(m).lib)
KIT_MACRO_LEFS  := $(foreach m,$(KIT_MACROS),$(KIT_LEF_DIR)/$(m).lef)

KIT_CORNERS     := ss ff tt
KIT_LIBS_ss     := $(call kit_libs,SS)
KIT_LIBS_ff     := $(call kit_libs,FF)
KIT_LIBS_tt     := $(call kit_libs,TT)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

KIT_TECH_LEF    := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
KIT_CELL_LEFS   := $(foreach vt,$(KIT_VT),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_SITE        := asap7sc7p5t
KIT_TRACKS      := $(KIT_DIR)/openRoad/make_tracks.tcl
KIT_RC          := $(KIT_DIR)/setRC.tcl
KIT_RCX         := $(KIT_DIR)/rcx_patterns.rules
KIT_GDS         := $(foreach vt,$(KIT_VT),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LAYOUT_TECH := $(KIT_DIR)/KLayout/asap7.lyt
KIT_STREAM      := $(FLOW_HOME)/util/def2stream.py
KIT_LAYOUT_TECH_WRITER := $(FLOW_HOME)/util/generate_klayout_tech.py

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
# The platform bars the xp and x1p sizes to ease routing.
KIT_DONT_USE    := DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
KIT_TIE_HI      := TIEHIx1_ASAP7_75t_L H
KIT_TIE_LO      := TIELOx1_ASAP7_75t_L L
KIT_ICG         := ICGx1_ASAP7_75t_L
KIT_TAP         := TAPCELL_ASAP7_75t_L
# The filler placer needs the fillers of every flavour's implant
KIT_FILL        := $(foreach vt,$(KIT_VT),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
KIT_PORT_BUFFER := BUFx2_ASAP7_75t_R
KIT_SEQ_LIB     := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# ----------------------------------------------------------------------------
# Abstract views
# ----------------------------------------------------------------------------

# Input transitions, in ps, at which a level's timing view is written; its
# constraints become tables over them (flow/liberty_slews.py). They span
# the kit's own tables (5 to 320 ps).
ABSTRACT_SLEWS  := 0 20 40 80 160 320
ABSTRACT_CLOCK  := clk

# The transition that the top's clock gates give the bank's clock pin, at
# which the bank's view finds its clock latencies: flat timing of run
# top-9l read 25.5, 19.1 to 19.4 and 16.0 to 16.3 ps at the first clock
# buffers inside the banks at SS, TT and FF (early analysis)
BANK_CLOCK_SLEW_ss := 25
BANK_CLOCK_SLEW_tt := 19
BANK_CLOCK_SLEW_ff := 16
