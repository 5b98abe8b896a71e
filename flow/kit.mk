# ASAP7 views shared by both levels

FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM)/lef

KIT_TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
KIT_MACRO_LEFS := $(foreach macro,$(KIT_MACROS),$(KIT_LEF_DIR)/$(macro).lef)
KIT_MACRO_LIBS := $(foreach macro,$(KIT_MACROS),$(KIT_LIB_DIR)/$(macro).lib)
KIT_RC := $(PLATFORM)/setRC.tcl
KIT_TRACKS := $(PLATFORM)/openRoad/make_tracks.tcl

# Corners: the logic in the thresholds of KIT_VTS, and the RVT sequential file for the clock-gate cell that the
# RTL names. Flops and clock buffers are LVT in every grade; SLVT adds only combinational cells, for the
# setup-critical cones (plan, Speed grades).
KIT_VTS ?= LVT SLVT
kit_comb_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
kit_libs = $(call kit_comb_libs,LVT,$(1)) $(if $(filter SLVT,$(KIT_VTS)),$(call kit_comb_libs,SLVT,$(1))) \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
KIT_LIBS_SS := $(call kit_libs,SS)
KIT_LIBS_TT := $(call kit_libs,TT)
KIT_LIBS_FF := $(call kit_libs,FF)

# Cells the flow never picks: the kit's tiny gates, flops without a scan twin, latches, asynchronous flops,
# other thresholds, and scan flops and clock gates, which come only by swap or by instance.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *_ASAP7_75t_R
