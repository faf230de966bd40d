export PLATFORM = ihp-sg13g2
export DESIGN_NAME = jinjar_ppp
export DESIGN_NICKNAME = jinjar_ppp

# sources
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/jinjar_ppp.sdc
export SYNTH_HDL_FRONTEND = slang

# macros
# The FIFO SRAM comes from the PDK, and ppp_lane from its own placed
# abstract.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
LANE_DIR = $(PROJECT_ROOT)/build/flow/ppp_lane
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(LANE_DIR)/ppp_lane.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(LANE_DIR)/ppp_lane_slow.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(LANE_DIR)/ppp_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(LANE_DIR)/ppp_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(LANE_DIR)/ppp_lane_typ.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
