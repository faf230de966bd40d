ROOT   := $(abspath ../..)
BUILD  := $(ROOT)/build/lane
SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS := $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RTL    := $(ROOT)/rtl/common/ppp_sram_sp.sv $(sort $(wildcard $(ROOT)/rtl/lane/*.sv))
CASES  := staggered ranges code_off during_dump abandon bist saturate
SIM    := $(BUILD)/obj/Vppp_lane_tb

.PHONY: all lint sim clean

all: lint sim

lint:
	verilator --lint-only -Wall -DFUNCTIONAL --top-module ppp_lane lint.vlt $(RTL) $(MODELS)
	TMPDIR=/tmp yosys -q -p "read_slang --top ppp_lane -DFUNCTIONAL $(RTL) $(MODELS)"

$(SIM): $(RTL) ppp_lane_tb.sv lint.vlt
	verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal --top-module ppp_lane_tb \
	  --Mdir $(BUILD)/obj lint.vlt ppp_lane_tb.sv $(RTL) $(MODELS)

$(BUILD)/cases/stamp: gen.py $(ROOT)/model/jinjar_model.py
	python3 gen.py $(BUILD)/cases
	touch $@

sim: $(SIM) $(BUILD)/cases/stamp
	@set -e; for c in $(CASES); do \
	  timeout 120 $(SIM) +stim=$(BUILD)/cases/$$c.stim +expect=$(BUILD)/cases/$$c.expect; \
	done

clean:
	rm -rf $(BUILD)/obj $(BUILD)/cases
