# IHP SG13G2 views

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# Take the LEF views that sign-off reads: the flow platform's, then the kit's SRAM folder
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export WIRE_RC := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export SITE := CoreSite

macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2) $(KIT_SRAM)/$(1)/$(2)))
# A hardened block's own views come from the level's config (BLOCK_LEFS, BLOCK_LIBS_SLOW, _TYP and _FAST)
export MACRO_LEFS = $(foreach m,$(MACROS),$(call macro_view,lef,$(m).lef)) $(BLOCK_LEFS)

# Layouts for the GDS, and the layer map of the LEF and DEF reader
export STDCELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export MACRO_GDS = $(foreach m,$(MACROS),$(call macro_view,gds,$(m).gds)) $(BLOCK_GDS)
export KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt

# Timing corners
# The platform's SRAM Liberty limits A_DOUT to 6.4e-14 pF, which no cell meets, so repair would buffer every
# read data bit. The kit's own copy differs from it only in that limit (0.064 pF), and the flow reads it.
# Sign-off reads the platform's copy, and the SDC holds the pins to 0.064 pF.
kit_macro_libs = $(foreach m,$(MACROS),$(firstword $(wildcard $(KIT_SRAM)/lib/$(m)_$(1).lib $(PLATFORM_DIR)/lib/$(m)_$(1).lib)))
export STDCELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STDCELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export STDCELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_LIBS_SLOW = $(call kit_macro_libs,slow_1p08V_125C) $(BLOCK_LIBS_SLOW)
export MACRO_LIBS_TYP = $(call kit_macro_libs,typ_1p20V_25C) $(BLOCK_LIBS_TYP)
export MACRO_LIBS_FAST = $(call kit_macro_libs,fast_1p32V_m55C) $(BLOCK_LIBS_FAST)

# Scan flops that replace the plain ones
export SCAN_FLOPS := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export CLOCK_GATE_CELL := sg13g2_slgcp_1
export TIE_HIGH := sg13g2_tiehi L_HI
export TIE_LOW := sg13g2_tielo L_LO
export TIE_CELLS := $(firstword $(TIE_HIGH)) $(firstword $(TIE_LOW))

# Keep repair and scan cells out of synthesis
export SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* \
  sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*
export PNR_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* \
  sg13g2_ebufn* sg13g2_einvn*

# Antenna diode and fill cells, without decap cells, which break rule M1.b beside some cells
export ANTENNA_CELL := sg13g2_antennanp
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
