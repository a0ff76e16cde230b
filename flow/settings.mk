# platform
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SITE = asap7sc7p5t
THREADS = 8

# slow-corner libraries, VT_LIST for synthesis and PLACE_REPAIR_VT added in the layout stages
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_VT = $(call vt_tag,$(firstword $(VT_LIST)))
LAYOUT_VT_LIST = $(VT_LIST) $(PLACE_REPAIR_VT)
CELL_LEFS = $(foreach vt,$(LAYOUT_VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
slow_names = AO_$(1)_SS_nldm_211120 INVBUF_$(1)_SS_nldm_220122 OA_$(1)_SS_nldm_211120 SIMPLE_$(1)_SS_nldm_211120
slow_libs = $(foreach vt,$(1),$(patsubst %,$(OUT)/lib/asap7sc7p5t_%.lib,$(call slow_names,$(vt))) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_LIBS = $(call slow_libs,$(VT_LIST))
SLOW_LIBS = $(call slow_libs,$(LAYOUT_VT_LIST))
PRIMARY_SEQ_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(firstword $(VT_LIST))_SS_nldm_220123.lib
REPAIR_CELLS = $(foreach vt,$(PLACE_REPAIR_VT),*_ASAP7_75t_$(call vt_tag,$(vt)))

# cells
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*
TIE_HIGH = TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
TIE_LOW = TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
PASS_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT) A Y
TAP_CELL = TAPCELL_ASAP7_75t_$(PRIMARY_VT)
SCAN_FLOP = DFFHQNx1_ASAP7_75t_$(PRIMARY_VT) SDFHx1_ASAP7_75t_$(PRIMARY_VT)

# synthesis: flops only as DFFHQNx1, whose scan twin is SDFHx1
SYNTH_DONT_USE = $(DONT_USE) SDF* ICG* DFFHQNx2_* DFFHQNx3_* DFFLQ*
