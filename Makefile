SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3
JOBS ?= 8
LEVELS := ppp_lane jinjar_ppp

.PHONY: all model cases lint bench ci signoff signoff-early clean

all: views

# reference model
model:
	$(PYTHON) -m unittest discover -s model -t . -v

cases:
	$(PYTHON) tests/gen_cases.py

# function checks of both levels
lint:
	verilator --lint-only -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL --top-module jinjar_ppp \
	  rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv \
	  $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	  $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

bench:
	for level in $(LEVELS); do \
	  signoff run -j $(JOBS) signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

include flow.mk
include flow_top.mk
include fill.mk

# constraints and taps before routing
.PHONY: early-ppp_lane early-jinjar_ppp
signoff-early: early-ppp_lane early-jinjar_ppp

early-ppp_lane: place-ppp_lane
	signoff run -j $(JOBS) signoff/ppp_lane.toml --early build/flow/ppp_lane/3_place.odb --out build/signoff/ppp_lane.early

# The top is judged on its synthesised netlist, since CI does not place it.
early-jinjar_ppp: synth-jinjar_ppp
	signoff run -j $(JOBS) signoff/jinjar_ppp.toml --early build/flow/jinjar_ppp/1_synth.v \
	  -D lane_views=build/flow/ppp_lane -D lane_lef=build/flow/ppp_lane/ppp_lane.lef --out build/signoff/jinjar_ppp.early

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*
include checks.mk

# hand-off views of both levels
# The netlists and parasitics are those that sign-off extracted, so the views
# need a sign-off run of each level first. The top's OpenROAD sessions run
# one after another on at most four pinned threads.
VIEWS := build/views
VIEW_THREADS := $(shell n=$(FLOW_CORES); echo $$(( n < 4 ? n : 4 )))
VIEW_CPUS ?= 0-$(shell echo $$(( $(VIEW_THREADS) - 1 )))
TOP_VIEW_WORK := $(TOP_DIR)/views
TOP_SIGNOFF := build/signoff/jinjar_ppp
TOP_VIEW_INPUTS := $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds \
	$(addprefix $(TOP_SIGNOFF)/parasitics/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef) \
	$(TOP_SIGNOFF)/layout/final.v build/signoff/ppp_lane/layout/final.v $(LANE_FINAL_VIEWS) \
	$(LANE_DIR)/views/ppp_lane_antenna.lef

view_session = cd $(CURDIR) && PPP_LEVEL=jinjar_ppp PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) $(2) \
	/usr/bin/time -f "$(3): %e s, %M kB" -o $(TOP_DIR)/logs/$(3).time \
	taskset -c $(VIEW_CPUS) openroad -exit -no_init -threads $(VIEW_THREADS) -log $(TOP_DIR)/logs/$(3).log \
	flow/scripts/$(1).tcl > $(TOP_DIR)/logs/$(3).out 2>&1 && \
	cat $(TOP_DIR)/logs/$(3).time || \
	{ tail -n 5 $(TOP_DIR)/logs/$(3).out; false; }

.PHONY: views views-jinjar_ppp
views: final-ppp_lane views-ppp_lane final-jinjar_ppp
	mkdir -p $(VIEWS)
	cp build/flow/ppp_lane/6_final.gds $(VIEWS)/ppp_lane.gds
	cp build/flow/ppp_lane/views/ppp_lane_antenna.lef $(VIEWS)/ppp_lane.lef
	cp build/flow/ppp_lane/views/ppp_lane_*.lib $(VIEWS)/
	cp constraints/ppp_lane.sdc $(VIEWS)/ppp_lane.sdc
	cp build/signoff/ppp_lane/layout/final.v $(VIEWS)/ppp_lane.v
	for spef in build/signoff/ppp_lane/parasitics/*.spef; do \
	  cp $$spef $(VIEWS)/ppp_lane_$$(basename $$spef) || exit 1; \
	done
	$(MAKE) --no-print-directory views-jinjar_ppp

views-jinjar_ppp:
	@for input in $(TOP_VIEW_INPUTS); do \
	  test -s $$input || { echo "views: missing input $$input"; exit 1; }; \
	done
	mkdir -p $(VIEWS) $(TOP_VIEW_WORK) $(TOP_DIR)/logs
	rm -f $(VIEWS)/jinjar_ppp*
	cp $(TOP_DIR)/6_final.gds $(VIEWS)/jinjar_ppp.gds
	for spef in $(TOP_SIGNOFF)/parasitics/*.spef; do \
	  cp $$spef $(VIEWS)/jinjar_ppp_$$(basename $$spef) || exit 1; \
	done
	$(call view_session,top_netlists,,views_netlists)
	$(call view_session,top_abstract,,views_abstract)
	$(PYTHON) flow/scripts/top_pin_antennas.py $(TOP_DIR)/6_final.def $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_SRAM)/lef/$(TOP_SRAM_NAME).lef $(LANE_DIR)/views/ppp_lane_antenna.lef \
	  --abstract $(TOP_VIEW_WORK)/jinjar_ppp_pins.lef --lef $(VIEWS)/jinjar_ppp.lef
	for mode in func shift bist; do \
	  $(call view_session,top_handoff_sdc,PPP_MODE=$$mode,views_sdc_$$mode) || exit 1; \
	done
	for corner in slow typ fast; do \
	  $(call view_session,top_timing_model,PPP_CORNER=$$corner,views_model_$$corner) || exit 1; \
	done
	$(PYTHON) tests/own/test_views_agree.py
	$(PYTHON) scripts/own/views_agree.py $(VIEWS)
	$(PYTHON) scripts/pin_table.py $(VIEWS)/jinjar_ppp.lef --macro jinjar_ppp --output doc/jinjar_ppp_pins.inc
	$(PYTHON) scripts/tap_currents.py --signoff build/signoff/jinjar_ppp --output doc/jinjar_ppp_taps.inc
	$(PYTHON) scripts/own/model_timing.py --cpus $(VIEW_CPUS) --threads $(VIEW_THREADS) --out $(TOP_VIEW_WORK)/model_check --table doc/jinjar_ppp_model.inc

# every level from a clean checkout to GDS, then sign-off and the project
# checks; every step runs, and any failure fails the target at the end
.PHONY: signoff
signoff: final-ppp_lane views-ppp_lane
	@status=0; \
	signoff run -j $(JOBS) signoff/ppp_lane.toml || status=1; \
	$(MAKE) final-jinjar_ppp || status=1; \
	signoff run -j $(JOBS) signoff/jinjar_ppp.toml || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status
