.DEFAULT_GOAL := ci

include $(sort $(wildcard tools/*.mk))

PLACED_LANE_DEF = build/skua_lane/place/skua_lane_placed.def
TOP_SYNTH_NETLIST = build/skua_ldm/synth/skua_ldm.v

.PHONY: ci

# CI
# Each step runs on its own, in order. A step whose target or script is not
# there yet stops the run.
ci:
	signoff lock
	python3 scripts/derive_derates.py --check
	python3 model/test_model.py
	signoff run signoff/skua_ldm.toml --only lock,design,bench
	signoff run signoff/skua_lane.toml --only lock,design,bench
	$(MAKE) --no-print-directory place-lane
	$(MAKE) --no-print-directory equiv-place
	signoff run signoff/skua_lane.toml --early $(PLACED_LANE_DEF)
	$(MAKE) --no-print-directory $(TOP_SYNTH_NETLIST)
	signoff run signoff/skua_ldm.toml --early $(TOP_SYNTH_NETLIST)
	$(MAKE) --no-print-directory check-floorplan
