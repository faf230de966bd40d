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
# need a sign-off run of each level first.
VIEWS := build/views
.PHONY: views
views: final-ppp_lane views-ppp_lane final-jinjar_ppp
	mkdir -p $(VIEWS)
	cp build/flow/ppp_lane/6_final.gds $(VIEWS)/ppp_lane.gds
	cp build/flow/ppp_lane/views/ppp_lane_antenna.lef $(VIEWS)/ppp_lane.lef
	cp build/flow/ppp_lane/views/ppp_lane_*.lib $(VIEWS)/
	cp build/flow/jinjar_ppp/6_final.gds $(VIEWS)/jinjar_ppp.gds
	for level in ppp_lane jinjar_ppp; do \
	  cp constraints/$$level.sdc $(VIEWS)/$$level.sdc || exit 1; \
	  cp build/signoff/$$level/layout/final.v $(VIEWS)/$$level.v || exit 1; \
	  for spef in build/signoff/$$level/parasitics/*.spef; do \
	    cp $$spef $(VIEWS)/$${level}_$$(basename $$spef) || exit 1; \
	  done; \
	done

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
