# project checks that signoff does not make
OWN_SIGNOFF := build/signoff
OWN_FLOW := build/flow
OWN_LANE_NETLIST ?= $(OWN_SIGNOFF)/ppp_lane/layout/final.v
OWN_TOP_NETLIST ?= $(OWN_SIGNOFF)/jinjar_ppp/layout/final.v
OWN_LANE_DB ?= $(OWN_FLOW)/ppp_lane/6_final.odb
OWN_TOP_DB ?= $(OWN_FLOW)/jinjar_ppp/6_final.odb
OWN_LANE_CHAINS ?= $(OWN_FLOW)/ppp_lane/scan_chains.json
OWN_TOP_CHAINS ?= $(OWN_FLOW)/jinjar_ppp/scan_chains.json
OWN_TOP_GDS ?= $(OWN_FLOW)/jinjar_ppp/6_final.gds
OWN_CHECKS := check-floorplan-top check-flat-timing check-clocks check-checklist check-ir check-scan check-xprop check-antenna-strict check-deck-windows

.PHONY: own-checks test-own-checks $(OWN_CHECKS)

# every check runs, and any failure fails the whole
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# the floorplan and scan targets, and constraints that match nothing in any
# stage log of the top
check-floorplan-top:
	$(PYTHON) scripts/check_floorplan.py jinjar_ppp

check-flat-timing:
	$(PYTHON) scripts/own/flat_timing.py timing --lane-netlist $(OWN_LANE_NETLIST) --top-netlist $(OWN_TOP_NETLIST)

check-clocks:
	$(PYTHON) scripts/own/flat_timing.py clocks --lane-netlist $(OWN_LANE_NETLIST) --top-netlist $(OWN_TOP_NETLIST)

check-checklist:
	$(PYTHON) scripts/own/check_checklist.py --lane-db $(OWN_LANE_DB) --top-db $(OWN_TOP_DB) \
	  --lane-chains $(OWN_LANE_CHAINS) --top-chains $(OWN_TOP_CHAINS)

check-ir:
	$(PYTHON) scripts/own/check_ir.py

# the lane alone, then the top with its four lanes
check-scan:
	$(PYTHON) scripts/own/scan_shift.py --top ppp_lane --netlist $(OWN_LANE_NETLIST) --chains $(OWN_LANE_CHAINS)
	$(PYTHON) scripts/own/scan_shift.py --top jinjar_ppp --netlist $(OWN_LANE_NETLIST) --netlist $(OWN_TOP_NETLIST) \
	  --chains $(OWN_LANE_CHAINS)@0 --chains $(OWN_LANE_CHAINS)@8 --chains $(OWN_LANE_CHAINS)@16 \
	  --chains $(OWN_LANE_CHAINS)@24 --chains $(OWN_TOP_CHAINS) --clocks clk reg_clk --resets rst_n reg_rst_n

check-xprop:
	$(PYTHON) scripts/own/xprop.py

# the kit's antenna deck with a diode counted only below the layer checked,
# on the top's filled GDS with the lanes merged (4 threads, up to 90 minutes)
check-antenna-strict:
	$(PYTHON) scripts/own/antenna_strict.py --gds $(OWN_TOP_GDS) --top jinjar_ppp --threads 4

# the kit's main and extra decks on windows along the lanes' edges, and
# TM2.bR without shielding on the whole GDS
check-deck-windows:
	$(PYTHON) scripts/own/deck_windows.py --gds $(OWN_TOP_GDS) --top jinjar_ppp --threads 4

test-own-checks:
	$(PYTHON) tests/own/test_own_checks.py
	$(PYTHON) tests/own/test_views_agree.py
	$(PYTHON) tests/views/test_pin_table.py
	$(PYTHON) tests/views/test_tap_currents.py
