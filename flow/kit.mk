# IHP SG13G2 views

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# Take the views that sign-off reads: the flow platform's, then the kit's SRAM folder
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STDCELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export WIRE_RC := $(PLATFORM_DIR)/setRC.tcl
export SITE := CoreSite

macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2) $(KIT_SRAM)/$(1)/$(2)))
export MACRO_LEFS = $(foreach m,$(MACROS),$(call macro_view,lef,$(m).lef))
export MACRO_LIBS_SLOW = $(foreach m,$(MACROS),$(call macro_view,lib,$(m)_slow_1p08V_125C.lib))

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
