FLOW_BUILD := $(CURDIR)/build/flow
FLOW_CORES ?= 12
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

LANE_RTL ?= $(CURDIR)/rtl/common/ppp_sram_sp.sv \
	$(wildcard $(CURDIR)/rtl/lane/*.sv)
# The top reads ppp_lane from its Liberty view, so neither the lane's RTL nor
# its SRAM wrapper is read there.
TOP_RTL ?= $(addprefix $(CURDIR)/rtl/common/,ppp_sram_2p.sv ppp_clock_gate.sv ppp_sync.sv ppp_reset_sync.sv) \
	$(wildcard $(CURDIR)/rtl/top/*.sv)
export LANE_RTL TOP_RTL

# Only the scripts up to placement count for the floorplan stamp, so that a
# change in a later stage does not rerun the floorplan. The top's grid script
# counts for the top alone.
FLOW_SCRIPTS := $(addprefix $(CURDIR)/flow/scripts/,load.tcl scan_replace.tcl floorplan.tcl \
	macro_place.tcl pin_place.tcl pdn.tcl place.tcl place_repair.tcl report_place.tcl)
LANE_DIR := $(FLOW_BUILD)/ppp_lane
TOP_DIR := $(FLOW_BUILD)/jinjar_ppp
LANE_VIEWS := $(LANE_DIR)/ppp_lane.lef $(LANE_DIR)/ppp_lane_slow.lib \
	$(LANE_DIR)/ppp_lane_fast.lib $(LANE_DIR)/ppp_lane_typ.lib

# content stamps
# A stage reruns when the content of its sources changes, not their dates,
# because a new checkout gives every file a new date.
stamp = $(shell mkdir -p $(FLOW_BUILD)/stamps && \
	sum=$$(cat $(sort $(2)) | sha256sum | cut -c1-64) && \
	if [ "$$(cat $(FLOW_BUILD)/stamps/$(1) 2>/dev/null)" != "$$sum" ]; then echo $$sum > $(FLOW_BUILD)/stamps/$(1); fi && \
	echo $(FLOW_BUILD)/stamps/$(1))

SYNTH_STAMP_ppp_lane := $(call stamp,ppp_lane.synth,$(LANE_RTL) flow/ppp_lane/config.mk constraints/ppp_lane.sdc)
SYNTH_STAMP_jinjar_ppp := $(call stamp,jinjar_ppp.synth,$(TOP_RTL) flow/jinjar_ppp/config.mk constraints/jinjar_ppp.sdc)
FLOORPLAN_STAMP_ppp_lane := $(call stamp,ppp_lane.floorplan,flow/ppp_lane/settings.tcl constraints/ppp_lane.sdc $(FLOW_SCRIPTS))
FLOORPLAN_STAMP_jinjar_ppp := $(call stamp,jinjar_ppp.floorplan,flow/jinjar_ppp/settings.tcl constraints/jinjar_ppp.sdc $(FLOW_SCRIPTS) $(CURDIR)/flow/scripts/pdn_top.tcl \
	$(CURDIR)/flow/scripts/top_input_region.tcl $(CURDIR)/flow/scripts/top_place.tcl)

.SECONDEXPANSION:

.PHONY: synth-ppp_lane floorplan-ppp_lane place-ppp_lane abstract-ppp_lane
.PHONY: synth-jinjar_ppp floorplan-jinjar_ppp place-jinjar_ppp
.PHONY: check-floorplan clean-flow-ppp_lane clean-flow-jinjar_ppp

synth-ppp_lane: $(LANE_DIR)/1_synth.v
floorplan-ppp_lane: $(LANE_DIR)/2_floorplan.odb
place-ppp_lane: $(LANE_DIR)/3_place.odb
abstract-ppp_lane: $(LANE_VIEWS)
synth-jinjar_ppp: $(TOP_DIR)/1_synth.v
floorplan-jinjar_ppp: $(TOP_DIR)/2_floorplan.odb
place-jinjar_ppp: $(TOP_DIR)/3_place.odb

# synthesis in ORFS, with its results in the level's own folder
orfs = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	PROJECT_ROOT=$(CURDIR) PPP_MODE=flow NUM_CORES=$(FLOW_CORES) \
	WORK_HOME=$(FLOW_BUILD)/$(1)/orfs RESULTS_DIR=$(FLOW_BUILD)/$(1) \
	LOG_DIR=$(FLOW_BUILD)/$(1)/logs REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports \
	OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects

$(LANE_DIR)/1_synth.v: $(SYNTH_STAMP_ppp_lane)
	rm -f $(LANE_DIR)/1_*
	$(call orfs,ppp_lane) synth
	cp $(LANE_DIR)/1_2_yosys.v $@

$(TOP_DIR)/1_synth.v: $(SYNTH_STAMP_jinjar_ppp) $(LANE_VIEWS)
	rm -f $(TOP_DIR)/1_*
	$(call orfs,jinjar_ppp) synth
	cp $(TOP_DIR)/1_2_yosys.v $@

# own stages, one openroad session each, logged under the stage's name or
# the name given as the fourth argument
stage = cd $(CURDIR) && mkdir -p $(FLOW_BUILD)/$(1)/logs && \
	PPP_LEVEL=$(1) PPP_MODE=flow PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
	/usr/bin/time -f "$(or $(4),$(2)): %e s, %M kB" -o $(FLOW_BUILD)/$(1)/logs/$(or $(4),$(2)).time \
	openroad -exit -no_init -threads $(FLOW_CORES) -log $(FLOW_BUILD)/$(1)/logs/$(or $(4),$(2)).log \
	flow/scripts/$(2).tcl > $(FLOW_BUILD)/$(1)/logs/$(or $(4),$(2)).out 2>&1 && \
	cat $(FLOW_BUILD)/$(1)/logs/$(or $(4),$(2)).time || \
	{ tail -n 5 $(FLOW_BUILD)/$(1)/logs/$(or $(4),$(2)).out; false; }

$(FLOW_BUILD)/%/2_floorplan.odb: $(FLOW_BUILD)/%/1_synth.v $$(FLOORPLAN_STAMP_$$*)
	$(call stage,$*,scan_replace)
	$(call stage,$*,floorplan)
	$(call stage,$*,macro_place)
	$(call stage,$*,pin_place)
	$(call stage,$*,pdn)
	cp $(FLOW_BUILD)/$*/2_4_floorplan_pdn.odb $@

$(FLOW_BUILD)/%/3_place.odb: $(FLOW_BUILD)/%/2_floorplan.odb
	$(call stage,$*,place)
	cp $(FLOW_BUILD)/$*/3_5_place_dp.odb $@
	cp $(CURDIR)/constraints/$*.sdc $(FLOW_BUILD)/$*/3_place.sdc

# The lane's views are written one corner per session, because a session with
# several corners gives the fast view the slow clock-to-output.
$(LANE_VIEWS) &: $(LANE_DIR)/3_place.odb $(CURDIR)/flow/scripts/abstract.tcl
	$(call stage,ppp_lane,abstract,PPP_CORNER=slow PPP_ABSTRACT=1,abstract_slow)
	$(call stage,ppp_lane,abstract,PPP_CORNER=fast PPP_ABSTRACT=1,abstract_fast)
	$(call stage,ppp_lane,abstract,PPP_CORNER=typ PPP_ABSTRACT=1,abstract_typ)

check-floorplan: $(LANE_DIR)/4_0_scan.odb
	python3 scripts/check_floorplan.py ppp_lane

# lane from placement to hand-off views
.PHONY: scan-ppp_lane cts-ppp_lane route-ppp_lane final-ppp_lane views-ppp_lane
LANE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_SRAM_NAME := RM_IHPSG13_1P_512x64_c2_bm_bist
# bit-cell kit cells that the SRAM layout leaves empty, as the platform allows
LANE_SRAM_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
LANE_FINAL_VIEWS := $(addprefix $(LANE_DIR)/views/,ppp_lane.lef ppp_lane_slow.lib ppp_lane_fast.lib ppp_lane_typ.lib)

scan-ppp_lane: $(LANE_DIR)/4_0_scan.odb
cts-ppp_lane: $(LANE_DIR)/4_cts.odb
route-ppp_lane: $(LANE_DIR)/5_route.odb
final-ppp_lane: $(LANE_DIR)/6_final.gds
views-ppp_lane: $(LANE_FINAL_VIEWS)

$(LANE_DIR)/4_0_scan.odb: $(LANE_DIR)/3_place.odb $(CURDIR)/flow/scripts/scan_stitch.tcl
	$(call stage,ppp_lane,scan_stitch)

$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/4_0_scan.odb $(CURDIR)/flow/scripts/cts.tcl $(CURDIR)/flow/scripts/clock_channels.tcl
	$(call stage,ppp_lane,cts)

$(LANE_DIR)/5_0_decap_spares.odb: $(LANE_DIR)/4_cts.odb $(CURDIR)/flow/scripts/decap_spares.tcl $(CURDIR)/flow/scripts/spares.tcl $(CURDIR)/flow/scripts/diodes.tcl
	$(call stage,ppp_lane,decap_spares)

$(LANE_DIR)/5_1_grt.odb: $(LANE_DIR)/5_0_decap_spares.odb $(CURDIR)/flow/scripts/global_route.tcl
	$(call stage,ppp_lane,global_route)

$(LANE_DIR)/5_2_route.odb: $(LANE_DIR)/5_1_grt.odb $(CURDIR)/flow/scripts/detail_route.tcl
	$(call stage,ppp_lane,detail_route)

# routed ECO
# The routed input is extracted once, in a session that saves no database.
# Setup, slew and capacitance are then repaired in a session with the slow
# corner alone, hold in one with the slow and fast corners, and the changed
# nets are routed again. The hold session loads the slow corner as well
# because, with the fast corner alone, its delay cells took paths into the
# lane's macro data pins to -0.298 ns at slow (lane-signoff-4). Neither level
# has a generated clock, whose latency a session with two corners would mix.
ECO_SCRIPTS := $(addprefix $(CURDIR)/flow/scripts/,eco.tcl extract.tcl clock_balance.tcl)

# Stage results made by pattern rules are kept, not removed as intermediate.
.SECONDARY:
# A stage whose recipe fails loses its result, so that the next make runs
# it again: the antenna stages write their database before their last
# check.
.DELETE_ON_ERROR:

# A database saved after the ECO's global route crashed the resizer in a
# second pass (signal 11 in GlobalRouter::addDirtyNet), so there is one pass.
$(FLOW_BUILD)/%/5_3_eco.odb: $(FLOW_BUILD)/%/$$(ECO_INPUT_$$*) $(ECO_SCRIPTS) \
	$$(wildcard $(CURDIR)/flow/$$*/eco_settings.tcl) \
	$(addprefix $(CURDIR)/flow/scripts/,route_eco_extract.tcl route_eco_setup.tcl route_eco_hold.tcl route_eco.tcl)
	$(call stage,$*,route_eco_extract,PPP_ECO_INPUT=$(ECO_INPUT_$*))
	$(call stage,$*,route_eco_setup,PPP_CORNER=slow PPP_ECO_INPUT=$(ECO_INPUT_$*))
	$(call stage,$*,route_eco_hold)
	$(call stage,$*,route_eco,PPP_CORNER=slow)

# clock balance of the routed lane
# The chains are routed in a run of their own before the ECO, so that the
# ECO's repair times the routed clock (Clock tree balance after routing).
$(LANE_DIR)/5_4_eco_clock.odb: $(LANE_DIR)/5_2_route.odb $(ECO_SCRIPTS) $(CURDIR)/flow/ppp_lane/eco_settings.tcl \
	$(addprefix $(CURDIR)/flow/scripts/,route_eco_extract.tcl route_eco_clock.tcl route_eco.tcl)
	$(call stage,ppp_lane,route_eco_extract,PPP_ECO_INPUT=5_2_route.odb,route_eco_clock_extract)
	$(call stage,ppp_lane,route_eco_clock,PPP_CORNER=slow PPP_ECO_INPUT=5_2_route.odb)
	$(call stage,ppp_lane,route_eco,PPP_CORNER=slow PPP_ECO_ROUTE_INPUT=5_3_clock.odb \
	  PPP_ECO_SNAPSHOT=eco_clock_snapshot.tcl PPP_ECO_OUTPUT=5_4_eco_clock.odb,route_eco_clock_route)

ECO_INPUT_ppp_lane := 5_4_eco_clock.odb

# second routed ECO of the lane
# The first pass routes the nets it changed anew, and a clean-checkout build
# of the lane at 12 threads was left with setup -0.03 ns on one endpoint and
# slew misses at five macro pins after it (release-1). The second pass
# repairs on the routed parasitics, with the same scripts, as the top's
# does, and runs only when the first pass's log shows a setup, hold or limit
# violation after routing (route_eco_clean.py; an unreadable log stops the
# build). On that lane it met setup (+0.08 ns by the flow) and the fanout
# limit, and left four of the five slew misses, whose routed wire into the
# macro pins a buffer at the driver does not shorten (release-1-eco2).
$(LANE_DIR)/5_5_eco2.odb: $(LANE_DIR)/5_3_eco.odb $(ECO_SCRIPTS) $(CURDIR)/flow/ppp_lane/eco_settings.tcl \
	$(addprefix $(CURDIR)/flow/scripts/,route_eco_extract.tcl route_eco_setup.tcl route_eco_hold.tcl route_eco.tcl route_eco_clean.py)
	python3 flow/scripts/route_eco_clean.py $(LANE_DIR)/logs/route_eco.log; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "second routed ECO pass not needed"; cp $(LANE_DIR)/5_3_eco.odb $@; \
	  cp $(LANE_DIR)/logs/route_eco.log $(LANE_DIR)/logs/route_eco2.log; \
	elif [ $$status -eq 1 ]; then \
	  $(call stage,ppp_lane,route_eco_extract,PPP_ECO_INPUT=5_3_eco.odb,route_eco2_extract) && \
	  $(call stage,ppp_lane,route_eco_setup,PPP_CORNER=slow PPP_ECO_INPUT=5_3_eco.odb,route_eco2_setup) && \
	  $(call stage,ppp_lane,route_eco_hold,,route_eco2_hold) && \
	  $(call stage,ppp_lane,route_eco,PPP_CORNER=slow PPP_ECO_OUTPUT=5_5_eco2.odb,route_eco2); \
	else \
	  exit 1; \
	fi

# third routed ECO of the lane
# A pass repairs on the routed parasitics, but times the nets that it changes
# on placement estimates until they are routed. In release-11's lane the
# second pass met setup at +0.33 ns so, and its routed result missed by
# 0.049 ns: the buffer that its repair_design put on a fanout net of
# u_bist (9 loads, 0.33 pF) added 0.41 ns to the BIST compare path
# u_bist/expected[1] to u_bist/fail[1] once routed, which sign-off read as
# the flow did. A third pass therefore runs when the second leaves a
# violation after routing, as at the top.
$(LANE_DIR)/5_6_eco3.odb: $(LANE_DIR)/5_5_eco2.odb
	python3 flow/scripts/route_eco_clean.py $(LANE_DIR)/logs/route_eco2.log; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "third routed ECO pass not needed"; cp $(LANE_DIR)/5_5_eco2.odb $@; \
	  cp $(LANE_DIR)/logs/route_eco2.log $(LANE_DIR)/logs/route_eco3.log; \
	elif [ $$status -eq 1 ]; then \
	  $(call stage,ppp_lane,route_eco_extract,PPP_ECO_INPUT=5_5_eco2.odb,route_eco3_extract) && \
	  $(call stage,ppp_lane,route_eco_setup,PPP_CORNER=slow PPP_ECO_INPUT=5_5_eco2.odb,route_eco3_setup) && \
	  $(call stage,ppp_lane,route_eco_hold,,route_eco3_hold) && \
	  $(call stage,ppp_lane,route_eco,PPP_CORNER=slow PPP_ECO_OUTPUT=5_6_eco3.odb,route_eco3); \
	else \
	  exit 1; \
	fi

# protection diodes beside macro input pins whose routed wire reaches the
# driver only above the layer being etched, and beside gates behind input
# ports whose routed wire reaches the port first (macro_antenna.tcl), placed,
# routed in a session of their own, and checked again on the routed result.
# The detailed router also routes some untouched nets anew, among them nets
# of other input ports, so a check that finds pins left starts another
# round on the routed result, up to three rounds; the last check stops the
# build if a pin is left.
$(LANE_DIR)/5_7_macro_antenna.odb: $(LANE_DIR)/5_6_eco3.odb $(ECO_SCRIPTS) \
	$(addprefix $(CURDIR)/flow/scripts/,macro_antenna.tcl macro_pin_antennas.py diodes.tcl route_eco.tcl)
	$(call stage,ppp_lane,macro_antenna,PPP_ANTENNA_INPUT=5_6_eco3.odb,macro_antenna_place)
	$(call stage,ppp_lane,route_eco,PPP_CORNER=slow PPP_ECO_ROUTE_INPUT=5_7_macro_antenna_placed.odb \
	  PPP_ECO_SNAPSHOT=macro_antenna_snapshot.tcl PPP_ECO_OUTPUT=5_7_macro_antenna.odb,macro_antenna_route)
	for round in 2 3; do \
	  if $(call stage,ppp_lane,macro_antenna,PPP_MACRO_ANTENNA_CHECK=5_7_macro_antenna.odb,macro_antenna_check_$$round); then \
	    break; \
	  fi; \
	  cp $(LANE_DIR)/5_7_macro_antenna.odb $(LANE_DIR)/5_7_macro_antenna_round_$$round.odb && \
	  $(call stage,ppp_lane,macro_antenna,PPP_ANTENNA_INPUT=5_7_macro_antenna_round_$$round.odb,macro_antenna_place_$$round) && \
	  $(call stage,ppp_lane,route_eco,PPP_CORNER=slow PPP_ECO_ROUTE_INPUT=5_7_macro_antenna_placed.odb \
	    PPP_ECO_SNAPSHOT=macro_antenna_snapshot.tcl PPP_ECO_OUTPUT=5_7_macro_antenna.odb,macro_antenna_route_$$round) || exit 1; \
	done
	$(call stage,ppp_lane,macro_antenna,PPP_MACRO_ANTENNA_CHECK=5_7_macro_antenna.odb,macro_antenna_check)

$(LANE_DIR)/5_route.odb: $(LANE_DIR)/5_7_macro_antenna.odb
	cp $(LANE_DIR)/5_7_macro_antenna.odb $@

$(LANE_DIR)/6_final.odb: $(LANE_DIR)/5_route.odb $(CURDIR)/flow/scripts/final.tcl
	$(call stage,ppp_lane,final)

$(LANE_DIR)/6_final_nofill.gds: $(LANE_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(LANE_DIR)/klayout.lyt --reference-dir $(LANE_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(LANE_SRAM)/lef/$(LANE_SRAM_NAME).lef
	cd $(LANE_DIR) && GDS_ALLOW_EMPTY='$(LANE_SRAM_EMPTY)' /usr/bin/time -f "gds: %e s, %M kB" -o logs/gds.time \
	  klayout -zz -rd design_name=ppp_lane -rd in_def=6_final.def -rd out_file=6_final_nofill.gds \
	  -rd tech_file=klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd seal_file="" \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(LANE_SRAM)/gds/$(LANE_SRAM_NAME).gds" \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 && cat logs/gds.time

# Hand-off views of the routed lane, one corner per session, because a session
# with several corners gives the fast view the slow clock-to-output.
$(LANE_FINAL_VIEWS) &: $(LANE_DIR)/6_final.odb $(CURDIR)/flow/scripts/abstract.tcl
	mkdir -p $(LANE_DIR)/views
	$(call stage,ppp_lane,abstract,PPP_CORNER=slow PPP_ABSTRACT=1 PPP_VIEW_SOURCE=6_final.odb,views_slow)
	$(call stage,ppp_lane,abstract,PPP_CORNER=fast PPP_ABSTRACT=1 PPP_VIEW_SOURCE=6_final.odb,views_fast)
	$(call stage,ppp_lane,abstract,PPP_CORNER=typ PPP_ABSTRACT=1 PPP_VIEW_SOURCE=6_final.odb,views_typ)

clean-flow-ppp_lane:
	rm -rf $(LANE_DIR)

clean-flow-jinjar_ppp:
	rm -rf $(TOP_DIR)

# layout pictures of the placed levels, for runs/
.PHONY: pictures
pictures: $(LANE_DIR)/3_place.odb $(TOP_DIR)/3_place.odb
	mkdir -p runs/pictures
	PPP_PICTURE_DB=$(LANE_DIR)/3_place.odb PPP_PICTURE=runs/pictures/ppp_lane_place.png PPP_PICTURE_RESOLUTION=2.5 \
	  xvfb-run -a openroad -exit -no_init flow/scripts/picture.tcl
	PPP_PICTURE_DB=$(TOP_DIR)/3_place.odb PPP_PICTURE=runs/pictures/jinjar_ppp_place.png PPP_PICTURE_RESOLUTION=6 \
	  xvfb-run -a openroad -exit -no_init flow/scripts/picture.tcl

# layout pictures of the routed levels, for runs/
.PHONY: pictures-route
pictures-route: $(LANE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	mkdir -p runs/pictures
	PPP_PICTURE_DB=$(LANE_DIR)/6_final.odb PPP_PICTURE=runs/pictures/ppp_lane_route.png PPP_PICTURE_RESOLUTION=2.5 \
	  xvfb-run -a openroad -exit -no_init flow/scripts/picture.tcl
	PPP_PICTURE_DB=$(TOP_DIR)/6_final.odb PPP_PICTURE=runs/pictures/jinjar_ppp_route.png PPP_PICTURE_RESOLUTION=6 \
	  xvfb-run -a openroad -exit -no_init flow/scripts/picture.tcl
