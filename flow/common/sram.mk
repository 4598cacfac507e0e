# Two-port SRAM views from the kit

SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS += $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS += $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS += $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS += $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS += $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS += $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
