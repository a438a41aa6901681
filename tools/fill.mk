# FILL
# Each level's merged GDS gets the kit's filler shapes in its own top cell
# from scripts/fill.py in KLayout, with the density table in fill.rpt and
# the script's log in fill.log beside it. The partition's SRAMs and the
# top's partitions take no fill. The top is merged from the partition's
# filled GDS.
FILL_LANE   = build/skua_lane/final
FILL_TOP    = build/skua_ldm/final
FILL_RULES  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json \
              $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
FILL_KIT    = $(FILL_RULES) $(TECH_LEF) $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

.PHONY: fill-lane fill-top

# fill_gds FOLDER,ARGUMENTS: the fill script, timed, and its table
define fill_gds
	@echo "layout: fill of $@"
	@rm -f $@
	@start=$$(date +%s); \
	  $(KLAYOUT_PYTHON) scripts/fill.py $(2) --out $@ --report $(1)/fill.rpt > $(1)/fill.log 2>&1 \
	    || { tail -n 20 $(1)/fill.log; echo "layout: fill of $@ failed, see $(1)/fill.log"; exit 1; }; \
	  echo "layout: fill of $@ took $$(( $$(date +%s) - start )) s"
	@tail -n 10 $(1)/fill.rpt
	@test -s $@
endef

# The partition's TopMetal2 fill keeps clear of the top's straps, read from the top's DEF.
# The SRAMs draw nothing above Metal4, and the partition's TopMetal2 reaches
# the kit's 25% only with fill over them as well.
FILL_OVER_SRAMS = TopMetal1 TopMetal2

$(FILL_LANE)/fill.sha.check: $(FILL_LANE)/skua_lane.gds $(FILL_LANE)/skua_lane.def $(FILL_TOP)/skua_ldm.def FORCE
	+$(call sign,scripts/fill.py $(FILL_KIT),$(KLAYOUT_PYTHON) blocks=$(LANE_SRAMS) over=$(FILL_OVER_SRAMS),$(KLAYOUT_SIGN))

$(FILL_LANE)/skua_lane_filled.gds: $(FILL_LANE)/fill.sha$(DRY)
	$(call fill_gds,$(FILL_LANE),--gds $(FILL_LANE)/skua_lane.gds --def $(FILL_LANE)/skua_lane.def \
	  --top-def $(FILL_TOP)/skua_ldm.def --blocks $(LANE_SRAMS) --over-blocks $(FILL_OVER_SRAMS))

$(FILL_TOP)/fill.sha.check: $(FILL_TOP)/skua_ldm.gds $(FILL_TOP)/skua_ldm.def FORCE
	+$(call sign,scripts/fill.py $(FILL_KIT),$(KLAYOUT_PYTHON) blocks=skua_lane,$(KLAYOUT_SIGN))

$(FILL_TOP)/skua_ldm_filled.gds: $(FILL_TOP)/fill.sha$(DRY)
	$(call fill_gds,$(FILL_TOP),--gds $(FILL_TOP)/skua_ldm.gds --def $(FILL_TOP)/skua_ldm.def --blocks skua_lane)

fill-lane: $(FILL_LANE)/skua_lane_filled.gds
fill-top: $(FILL_TOP)/skua_ldm_filled.gds
