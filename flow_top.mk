# top from placement to GDS
.PHONY: scan-jinjar_ppp cts-jinjar_ppp route-jinjar_ppp final-jinjar_ppp
TOP_SRAM_NAME := RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_LOAD := $(CURDIR)/flow/scripts/top_load.tcl
# bit-cell kit cells that both SRAM layouts leave empty, as the platform allows
TOP_SRAM_EMPTY := RM_IHPSG13_(1P|2P)_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

scan-jinjar_ppp: $(TOP_DIR)/4_0_scan.odb

# The top's placement has a script of its own, which places the input stage
# into its region in the west margin. It counts in the top's floorplan stamp.
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_floorplan.odb
	$(call stage,jinjar_ppp,top_place)
	cp $(TOP_DIR)/3_5_place_dp.odb $@
	cp $(CURDIR)/constraints/jinjar_ppp.sdc $(TOP_DIR)/3_place.sdc
cts-jinjar_ppp: $(TOP_DIR)/4_cts.odb
route-jinjar_ppp: $(TOP_DIR)/5_route.odb
final-jinjar_ppp: $(TOP_DIR)/6_final.gds

$(TOP_DIR)/4_0_scan.odb: $(TOP_DIR)/3_place.odb $(TOP_LOAD) $(CURDIR)/flow/scripts/top_scan.tcl
	$(call stage,jinjar_ppp,top_scan)

# Until the routed lane's views exist, the top's tree is balanced to views
# written from the lane's clock tree stage.
TOP_LANE_VIEWS := $(addprefix $(TOP_DIR)/lane_views/,ppp_lane_slow.lib ppp_lane_fast.lib ppp_lane_typ.lib)

$(TOP_LANE_VIEWS) &: $(LANE_DIR)/4_cts.odb $(CURDIR)/flow/scripts/top_lane_view.tcl
	mkdir -p $(TOP_DIR)/logs
	for corner in slow fast typ; do \
	  PPP_LEVEL=ppp_lane PPP_MODE=flow PPP_CORNER=$$corner PPP_ABSTRACT=1 PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init -threads 1 -log $(TOP_DIR)/logs/lane_view_$$corner.log \
	  flow/scripts/top_lane_view.tcl > /dev/null || exit 1; \
	done

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_0_scan.odb $(CURDIR)/flow/scripts/top_cts.tcl $(CURDIR)/flow/scripts/clock_channels.tcl \
	$(if $(wildcard $(LANE_FINAL_VIEWS)),$(LANE_FINAL_VIEWS),$(TOP_LANE_VIEWS))
	$(call stage,jinjar_ppp,top_cts)

$(TOP_DIR)/5_0_decap_spares.odb: $(TOP_DIR)/4_cts.odb $(CURDIR)/flow/scripts/top_decap_spares.tcl $(CURDIR)/flow/scripts/spares.tcl $(CURDIR)/flow/scripts/diodes.tcl
	$(call stage,jinjar_ppp,top_decap_spares)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/5_0_decap_spares.odb $(CURDIR)/flow/scripts/top_global_route.tcl \
	$(TOP_DIR)/lane_pin_antennas.tcl $(CURDIR)/flow/scripts/lane_antenna_model.tcl
	$(call stage,jinjar_ppp,top_global_route)

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb $(CURDIR)/flow/scripts/top_detail_route.tcl
	$(call stage,jinjar_ppp,top_detail_route)

# The FIFO clock ECO moves FIFO clock buffers off gated tree nets and routes
# the touched clock nets alone. The routed ECO follows it.
$(TOP_DIR)/5_4_eco_fifo_clock.odb: $(TOP_DIR)/5_2_route.odb $(CURDIR)/flow/scripts/top_eco_fifo_clock.tcl \
	$(CURDIR)/flow/scripts/clock_balance.tcl
	$(call stage,jinjar_ppp,top_eco_fifo_clock)

# clock taps of the routed top
# The lanes' and the FIFO ports' taps are set again on the extracted
# parasitics (top_eco_clock.tcl), and the changed nets are routed in a run
# of their own, so that the routed ECO's repair times the routed clock.
$(TOP_DIR)/5_4_eco_clock.odb: $(TOP_DIR)/5_4_eco_fifo_clock.odb $(ECO_SCRIPTS) $(CURDIR)/flow/jinjar_ppp/eco_settings.tcl \
	$(addprefix $(CURDIR)/flow/scripts/,route_eco_extract.tcl top_eco_clock.tcl route_eco.tcl)
	$(call stage,jinjar_ppp,route_eco_extract,PPP_ECO_INPUT=5_4_eco_fifo_clock.odb,clock_taps_extract)
	$(call stage,jinjar_ppp,top_eco_clock,PPP_CORNER=slow PPP_ECO_INPUT=5_4_eco_fifo_clock.odb)
	$(call stage,jinjar_ppp,route_eco,PPP_CORNER=slow PPP_ECO_ROUTE_INPUT=5_4_clock_placed.odb \
	  PPP_ECO_SNAPSHOT=eco_clock_snapshot.tcl PPP_ECO_OUTPUT=5_4_eco_clock.odb,clock_taps_route)

ECO_INPUT_jinjar_ppp := 5_4_eco_clock.odb

# second routed ECO
# The first pass routes the nets it changed anew, and some of the input
# stage's went round a lane again, with new slew and capacitance misses
# (top-signoff-3: setup -1.20 ns on two input-stage endpoints, five
# capacitance misses). The second pass repairs them on their routed
# parasitics, with the same scripts. It runs only when the first pass left a
# setup, hold or limit violation after routing, at the slow corner that the
# routing session loads (route_eco_clean.py reads that from the first pass's
# log; an unreadable log stops the build). When it does not run, the first
# pass's log stands as its log, for the third pass to read.
$(TOP_DIR)/5_5_eco2.odb: $(TOP_DIR)/5_3_eco.odb $(ECO_SCRIPTS) $(wildcard $(CURDIR)/flow/jinjar_ppp/eco_settings.tcl) \
	$(addprefix $(CURDIR)/flow/scripts/,route_eco_extract.tcl route_eco_setup.tcl route_eco_hold.tcl route_eco.tcl route_eco_clean.py)
	python3 flow/scripts/route_eco_clean.py $(TOP_DIR)/logs/route_eco.log; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "second routed ECO pass not needed"; cp $(TOP_DIR)/5_3_eco.odb $@; \
	  cp $(TOP_DIR)/logs/route_eco.log $(TOP_DIR)/logs/route_eco2.log; \
	elif [ $$status -eq 1 ]; then \
	  $(call stage,jinjar_ppp,route_eco_extract,PPP_ECO_INPUT=5_3_eco.odb,route_eco2_extract) && \
	  $(call stage,jinjar_ppp,route_eco_setup,PPP_CORNER=slow PPP_ECO_INPUT=5_3_eco.odb,route_eco2_setup) && \
	  $(call stage,jinjar_ppp,route_eco_hold,,route_eco2_hold) && \
	  $(call stage,jinjar_ppp,route_eco,PPP_CORNER=slow PPP_ECO_OUTPUT=5_5_eco2.odb,route_eco2); \
	else \
	  exit 1; \
	fi

# lane pin antennas
# The lane's abstract has no antenna figures. The gate and wire areas behind
# each lane input are taken from the routed lane into a Tcl dict for the
# antenna stage and into a copy of the abstract, which sign-off and the
# hand-off views use.
$(TOP_DIR)/lane_pin_antennas.tcl $(LANE_DIR)/views/ppp_lane_antenna.lef &: $(LANE_DIR)/6_final.odb $(LANE_FINAL_VIEWS) \
	$(CURDIR)/flow/scripts/lane_pin_antennas.py
	mkdir -p $(TOP_DIR)
	python3 flow/scripts/lane_pin_antennas.py $(LANE_DIR)/6_final.def $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_SRAM)/lef/$(TOP_SRAM_NAME).lef --abstract $(LANE_DIR)/views/ppp_lane.lef \
	  --tcl $(TOP_DIR)/lane_pin_antennas.tcl --lef $(LANE_DIR)/views/ppp_lane_antenna.lef

$(TOP_DIR)/5_6_antenna.odb: $(TOP_DIR)/5_5_eco2.odb $(TOP_DIR)/lane_pin_antennas.tcl $(CURDIR)/flow/scripts/top_eco_antenna.tcl \
	$(CURDIR)/flow/scripts/lane_antenna_model.tcl
	$(call stage,jinjar_ppp,top_eco_antenna)

# third routed ECO
# The second pass's routing can leave a net just over a limit (0.30 pF on an
# input-stage flop's output after the second pass of this layout, 304.4 fF
# by sign-off's extraction). A third pass on the database of the antenna
# stage repairs it in the same way, when the second pass left a violation.
$(TOP_DIR)/5_7_eco3.odb: $(TOP_DIR)/5_6_antenna.odb $(TOP_DIR)/5_5_eco2.odb
	python3 flow/scripts/route_eco_clean.py $(TOP_DIR)/logs/route_eco2.log; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "third routed ECO pass not needed"; cp $(TOP_DIR)/5_6_antenna.odb $@; \
	elif [ $$status -eq 1 ]; then \
	  $(call stage,jinjar_ppp,route_eco_extract,PPP_ECO_INPUT=5_6_antenna.odb,route_eco3_extract) && \
	  $(call stage,jinjar_ppp,route_eco_setup,PPP_CORNER=slow PPP_ECO_INPUT=5_6_antenna.odb,route_eco3_setup) && \
	  $(call stage,jinjar_ppp,route_eco_hold,,route_eco3_hold) && \
	  $(call stage,jinjar_ppp,route_eco,PPP_CORNER=slow PPP_ECO_OUTPUT=5_7_eco3.odb,route_eco3); \
	else \
	  exit 1; \
	fi

# flat hold at the lane inputs
# Flat timing across both levels reads hold at the inputs of lanes 0 and 2
# up to about 0.11 ns worse than the top's timing by the lane's views. A delay cell
# goes in front of each lane input with little hold slack by the views, and
# the changed nets are routed as in the routed ECO.
$(TOP_DIR)/5_8_flat_hold.odb: $(TOP_DIR)/5_7_eco3.odb $(CURDIR)/flow/scripts/top_eco_flat_hold.tcl
	$(call stage,jinjar_ppp,route_eco_extract,PPP_ECO_INPUT=5_7_eco3.odb,flat_hold_extract) && \
	$(call stage,jinjar_ppp,top_eco_flat_hold,PPP_ECO_INPUT=5_7_eco3.odb) && \
	$(call stage,jinjar_ppp,route_eco,PPP_CORNER=slow PPP_ECO_ROUTE_INPUT=5_8_flat_hold_placed.odb \
	  PPP_ECO_SNAPSHOT=flat_hold_snapshot.tcl PPP_ECO_OUTPUT=5_8_flat_hold.odb,flat_hold_route)

# split nets
# A net whose extraction does not reach every pin from its driver is routed
# again, and the routed result is extracted and checked once more
# (top_eco_split_nets.tcl).
$(TOP_DIR)/5_9_split_nets.odb: $(TOP_DIR)/5_8_flat_hold.odb $(CURDIR)/flow/scripts/top_eco_split_nets.tcl
	$(call stage,jinjar_ppp,route_eco_extract,PPP_ECO_INPUT=5_8_flat_hold.odb,split_nets_extract) && \
	$(call stage,jinjar_ppp,top_eco_split_nets,PPP_ECO_INPUT=5_8_flat_hold.odb,split_nets) && \
	$(call stage,jinjar_ppp,route_eco,PPP_CORNER=slow PPP_ECO_ROUTE_INPUT=5_9_split_nets_placed.odb \
	  PPP_ECO_SNAPSHOT=split_nets_snapshot.tcl PPP_ECO_OUTPUT=5_9_split_nets.odb,split_nets_route) && \
	$(call stage,jinjar_ppp,top_eco_split_nets,PPP_SPLIT_CHECK=5_9_split_nets.odb,split_nets_check)

# protection diodes beside the FIFO SRAM inputs, as in the lane
# (macro_antenna.tcl); the lanes' inputs have their own stage. As in the
# lane, a check that finds a pin left starts another round on the routed
# result, up to three rounds, since a round's routing can join a pin's
# diodes only above the layer that its long wire is on.
$(TOP_DIR)/5_10_macro_antenna.odb: $(TOP_DIR)/5_9_split_nets.odb $(ECO_SCRIPTS) \
	$(addprefix $(CURDIR)/flow/scripts/,macro_antenna.tcl macro_pin_antennas.py diodes.tcl route_eco.tcl)
	$(call stage,jinjar_ppp,macro_antenna,PPP_ANTENNA_INPUT=5_9_split_nets.odb \
	  PPP_ANTENNA_PLACED=5_10_macro_antenna_placed.odb,macro_antenna_place)
	$(call stage,jinjar_ppp,route_eco,PPP_CORNER=slow PPP_ECO_ROUTE_INPUT=5_10_macro_antenna_placed.odb \
	  PPP_ECO_SNAPSHOT=macro_antenna_snapshot.tcl PPP_ECO_OUTPUT=5_10_macro_antenna.odb,macro_antenna_route)
	for round in 2 3; do \
	  if $(call stage,jinjar_ppp,macro_antenna,PPP_MACRO_ANTENNA_CHECK=5_10_macro_antenna.odb,macro_antenna_check_$$round); then \
	    break; \
	  fi; \
	  cp $(TOP_DIR)/5_10_macro_antenna.odb $(TOP_DIR)/5_10_macro_antenna_round_$$round.odb && \
	  $(call stage,jinjar_ppp,macro_antenna,PPP_ANTENNA_INPUT=5_10_macro_antenna_round_$$round.odb \
	    PPP_ANTENNA_PLACED=5_10_macro_antenna_placed.odb,macro_antenna_place_$$round) && \
	  $(call stage,jinjar_ppp,route_eco,PPP_CORNER=slow PPP_ECO_ROUTE_INPUT=5_10_macro_antenna_placed.odb \
	    PPP_ECO_SNAPSHOT=macro_antenna_snapshot.tcl PPP_ECO_OUTPUT=5_10_macro_antenna.odb,macro_antenna_route_$$round) || exit 1; \
	done
	$(call stage,jinjar_ppp,macro_antenna,PPP_MACRO_ANTENNA_CHECK=5_10_macro_antenna.odb,macro_antenna_check)

# slew and capacitance limits on the finished routed top, read with margin,
# since sign-off's extraction reads some nets higher than the flow's
# (top_eco_limits.tcl), in two rounds, since routing the first round's
# buffers moves the nets beside them
$(TOP_DIR)/5_11_limits.odb: $(TOP_DIR)/5_10_macro_antenna.odb $(CURDIR)/flow/scripts/top_eco_limits.tcl
	$(call stage,jinjar_ppp,route_eco_extract,PPP_ECO_INPUT=5_10_macro_antenna.odb,limits_extract) && \
	$(call stage,jinjar_ppp,top_eco_limits,PPP_CORNER=slow PPP_ECO_INPUT=5_10_macro_antenna.odb PPP_LIMITS_ROUND=1,limits) && \
	$(call stage,jinjar_ppp,route_eco,PPP_CORNER=slow PPP_ECO_ROUTE_INPUT=5_11_limits_placed_1.odb \
	  PPP_ECO_SNAPSHOT=limits_snapshot_1.tcl PPP_ECO_OUTPUT=5_11_limits_1.odb,limits_route) && \
	$(call stage,jinjar_ppp,route_eco_extract,PPP_ECO_INPUT=5_11_limits_1.odb,limits2_extract) && \
	$(call stage,jinjar_ppp,top_eco_limits,PPP_CORNER=slow PPP_ECO_INPUT=5_11_limits_1.odb PPP_LIMITS_ROUND=2,limits2) && \
	$(call stage,jinjar_ppp,route_eco,PPP_CORNER=slow PPP_ECO_ROUTE_INPUT=5_11_limits_placed_2.odb \
	  PPP_ECO_SNAPSHOT=limits_snapshot_2.tcl PPP_ECO_OUTPUT=5_11_limits.odb,limits2_route) && \
	$(call stage,jinjar_ppp,top_eco_limits,PPP_CORNER=slow PPP_LIMITS_CHECK=5_11_limits.odb,limits_check)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_11_limits.odb
	cp $(TOP_DIR)/5_11_limits.odb $@

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/5_route.odb $(CURDIR)/flow/scripts/top_final.tcl
	$(call stage,jinjar_ppp,top_final)

# The filled lane GDS and the FIFO SRAM's GDS are merged into the top's stream.
$(TOP_DIR)/6_final_nofill.gds: $(TOP_DIR)/6_final.odb $(LANE_DIR)/6_final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(TOP_DIR)/klayout.lyt --reference-dir $(TOP_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(TOP_SRAM)/lef/$(TOP_SRAM_NAME).lef $(LANE_DIR)/ppp_lane.lef
	cd $(TOP_DIR) && GDS_ALLOW_EMPTY='$(TOP_SRAM_EMPTY)' /usr/bin/time -f "gds: %e s, %M kB" -o logs/gds.time \
	  klayout -zz -rd design_name=jinjar_ppp -rd in_def=6_final.def -rd out_file=6_final_nofill.gds \
	  -rd tech_file=klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd seal_file="" \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(TOP_SRAM)/gds/$(TOP_SRAM_NAME).gds $(LANE_DIR)/6_final.gds" \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 && cat logs/gds.time
