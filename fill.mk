# density fill of the streamed layouts
.PHONY: fill-ppp_lane fill-jinjar_ppp
FILL_SCRIPT := $(CURDIR)/flow/scripts/fill.py

fill-ppp_lane: $(LANE_DIR)/6_final.gds
fill-jinjar_ppp: $(TOP_DIR)/6_final.gds

# Each level streams to 6_final_nofill.gds, and the fill is added in the
# level's top cell. The top merges the filled lane. The lane's fill stays
# inside the obstructions of its placed abstract, which the top is routed
# against, and of its routed one, which the hand-off views carry: the top
# routes in the bands that they leave open inside the lane's outline.
LANE_ABSTRACTS := $(LANE_DIR)/ppp_lane.lef $(LANE_DIR)/views/ppp_lane.lef

fill_gds = cd $(FLOW_BUILD)/$(1) && mkdir -p logs && /usr/bin/time -f "fill: %e s, %M kB" -o logs/fill.time \
	klayout -b -r $(FILL_SCRIPT) -rd input=6_final_nofill.gds -rd output=6_final_fill.gds \
	-rd level=$(1) -rd threads=$(FLOW_CORES) -rd abstracts="$(2)" > logs/fill.log 2>&1 && \
	mv 6_final_fill.gds 6_final.gds && cat logs/fill.time || { tail -n 5 logs/fill.log; false; }

$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_final_nofill.gds $(FILL_SCRIPT) $(LANE_ABSTRACTS)
	$(call fill_gds,ppp_lane,$(LANE_ABSTRACTS))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final_nofill.gds $(FILL_SCRIPT)
	$(call fill_gds,jinjar_ppp)
