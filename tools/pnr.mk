# LAYOUT
# Every stage runs laypnr with the placer's fixed seed, so that a run repeats
# exactly. Each stage reads the DEF of the one before. The partition's stages
# from the clock tree on take eight threads.
PNR_THREADS ?= 4
PNR          = laypnr -exit -no_splash -threads $(PNR_THREADS)
OPEN_PNR     = openroad -exit -no_splash
FLOW_LIB     = flow/lib/common.tcl flow/lib/checks.tcl

LANE_PNR_NETLIST ?= build/skua_lane/synth/skua_lane.v
LANE_PNR_SDC     ?= constraints/skua_lane_func.sdc
LANE_FLOORPLAN    = build/skua_lane/floorplan
LANE_PLACE        = build/skua_lane/place
LANE_FLOW         = $(FLOW_LIB) flow/skua_lane/setup.tcl
LANE_VIEWS        = $(LANE_PLACE)/skua_lane.lef $(LANE_PLACE)/skua_lane_slow.lib
LANE_CTS          = build/skua_lane/cts
LANE_ROUTE        = build/skua_lane/route
LANE_FINAL        = build/skua_lane/final
LANE_LATE_THREADS = 8
KLAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)

TOP_PNR_NETLIST  ?= build/skua_ldm/synth/skua_ldm.v
TOP_PNR_SDC      ?= constraints/skua_ldm_func.sdc
TOP_FLOORPLAN     = build/skua_ldm/floorplan
TOP_PLACE         = build/skua_ldm/place
TOP_CTS           = build/skua_ldm/cts
TOP_ROUTE         = build/skua_ldm/route
TOP_FINAL         = build/skua_ldm/final
TOP_FLOW          = $(FLOW_LIB) flow/skua_ldm/setup.tcl

# The top reads the partition's final views once they exist, and those of
# its placement before that.
TOP_LANE_VIEWS   ?= $(if $(wildcard $(LANE_FINAL)/skua_lane.lef $(LANE_FINAL)/skua_lane_slow.lib),$(LANE_FINAL),$(LANE_PLACE))
TOP_STAGE_ENV     = LANE_VIEWS=$(TOP_LANE_VIEWS) SDC_FILE=$(TOP_PNR_SDC) LAYOUT_HOOKS=tools/layout_hooks.tcl

.PHONY: floorplan-lane place-lane cts-lane route-lane final-lane views-lane check-floorplan picture-lane \
        floorplan-top place-top picture-top
.PHONY: cts-top route-top final-top

# run_stage LOG,SCRIPT,SETTINGS: a stage with its log and settings from the
# environment, timed, and a summary of its checks and figures
define run_stage
	@mkdir -p $(@D)
	@rm -f $@
	@echo "layout: $(2)"
	@start=$$(date +%s); \
	  $(3) $(PNR) -log $(1) $(2) > $(1:.log=.out) 2>&1 \
	    || { tail -n 30 $(1:.log=.out); echo "layout: $(2) failed, see $(1:.log=.out)"; exit 1; }; \
	  echo "layout: $(2) took $$(( $$(date +%s) - start )) s"
	@grep -hE '^(utilization|check|scan chain|scan swap|scan stitch|worst slack|tns|clock|sram clock|router|antenna|view)' $(1) || true
	@test -s $@
endef

$(LANE_FLOORPLAN)/skua_lane_floorplan.def: $(LANE_PNR_NETLIST) $(LANE_FLOW) \
    flow/skua_lane/floorplan.tcl scripts/scan_swap.tcl
	$(call run_stage,$(LANE_FLOORPLAN)/floorplan.log,flow/skua_lane/floorplan.tcl,SYNTH_NETLIST=$<)

$(LANE_FLOORPLAN)/skua_lane_pdn.def: $(LANE_FLOORPLAN)/skua_lane_floorplan.def $(LANE_FLOW) \
    flow/skua_lane/pdn.tcl
	$(call run_stage,$(LANE_FLOORPLAN)/pdn.log,flow/skua_lane/pdn.tcl)

$(LANE_PLACE)/skua_lane_placed.def: $(LANE_FLOORPLAN)/skua_lane_pdn.def $(LANE_PNR_SDC) $(LANE_FLOW) \
    flow/skua_lane/place.tcl scripts/scan_stitch.tcl
	$(call run_stage,$(LANE_PLACE)/place.log,flow/skua_lane/place.tcl,SDC_FILE=$(LANE_PNR_SDC))
	@test -s $(LANE_PLACE)/skua_lane_placed.v

$(LANE_PLACE)/skua_lane_placed.v: $(LANE_PLACE)/skua_lane_placed.def
	@test -s $@

# The partition's abstract and slow timing view, for the top.
$(LANE_PLACE)/skua_lane.lef: $(LANE_PLACE)/skua_lane_placed.def $(LANE_PNR_SDC) $(LANE_FLOW) \
    flow/skua_lane/abstract.tcl
	$(call run_stage,$(LANE_PLACE)/abstract.log,flow/skua_lane/abstract.tcl,SDC_FILE=$(LANE_PNR_SDC))
	@test -s $(LANE_PLACE)/skua_lane_slow.lib

$(LANE_PLACE)/skua_lane_slow.lib: $(LANE_PLACE)/skua_lane.lef
	@test -s $@

$(LANE_CTS)/skua_lane_cts.def: $(LANE_PLACE)/skua_lane_placed.def $(LANE_PNR_SDC) $(LANE_FLOW) \
    flow/skua_lane/clock.tcl
	$(call run_stage,$(LANE_CTS)/clock.log,flow/skua_lane/clock.tcl,SDC_FILE=$(LANE_PNR_SDC))

$(LANE_ROUTE)/skua_lane_routed.def: $(LANE_CTS)/skua_lane_cts.def $(LANE_PNR_SDC) $(LANE_FLOW) \
    flow/skua_lane/route.tcl
	$(call run_stage,$(LANE_ROUTE)/route.log,flow/skua_lane/route.tcl,SDC_FILE=$(LANE_PNR_SDC))

# The final DEF and netlist, then the GDS merged in KLayout with the kit's
# cell and SRAM layouts.
$(LANE_FINAL)/skua_lane.def: $(LANE_ROUTE)/skua_lane_routed.def $(LANE_PNR_SDC) $(LANE_FLOW) \
    flow/skua_lane/final.tcl
	$(call run_stage,$(LANE_FINAL)/final.log,flow/skua_lane/final.tcl,SDC_FILE=$(LANE_PNR_SDC))
	@test -s $(LANE_FINAL)/skua_lane.v

$(LANE_FINAL)/skua_lane.gds: $(LANE_FINAL)/skua_lane.def scripts/merge_gds.py
	@echo "layout: GDS merge"
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --out $@ \
	  --srams "$(call design_list,macros,$(LANE_JSON))" > $(LANE_FINAL)/merge_gds.log 2>&1 \
	  || { tail -n 20 $(LANE_FINAL)/merge_gds.log; exit 1; }
	@tail -n 3 $(LANE_FINAL)/merge_gds.log

# Each timing view in a session of its own with one corner loaded, so that
# the fast view does not take the slow corner's delays.
$(LANE_FINAL)/skua_lane_%.lib: $(LANE_FINAL)/skua_lane.def $(LANE_PNR_SDC) $(LANE_FLOW) \
    flow/skua_lane/views.tcl
	$(call run_stage,$(LANE_FINAL)/views_$*.log,flow/skua_lane/views.tcl,SDC_FILE=$(LANE_PNR_SDC) CORNER=$*)

$(LANE_FINAL)/skua_lane.lef: $(LANE_FINAL)/skua_lane_slow.lib
	@test -s $@

$(LANE_CTS)/skua_lane_cts.def $(LANE_ROUTE)/skua_lane_routed.def $(LANE_FINAL)/skua_lane.def \
    $(LANE_FINAL)/skua_lane_%.lib: private PNR_THREADS = $(LANE_LATE_THREADS)

$(TOP_FLOORPLAN)/skua_ldm_floorplan.def: $(TOP_PNR_NETLIST) $(TOP_LANE_VIEWS)/skua_lane.lef \
    $(TOP_LANE_VIEWS)/skua_lane_slow.lib $(TOP_FLOW) flow/skua_ldm/floorplan.tcl scripts/scan_swap.tcl
	$(call run_stage,$(TOP_FLOORPLAN)/floorplan.log,flow/skua_ldm/floorplan.tcl,LANE_VIEWS=$(TOP_LANE_VIEWS) SYNTH_NETLIST=$<)

$(TOP_FLOORPLAN)/skua_ldm_pdn.def: $(TOP_FLOORPLAN)/skua_ldm_floorplan.def $(TOP_FLOW) \
    flow/skua_ldm/pdn.tcl
	$(call run_stage,$(TOP_FLOORPLAN)/pdn.log,flow/skua_ldm/pdn.tcl,LANE_VIEWS=$(TOP_LANE_VIEWS))

$(TOP_PLACE)/skua_ldm_placed.def: $(TOP_FLOORPLAN)/skua_ldm_pdn.def $(TOP_PNR_SDC) $(TOP_FLOW) \
    flow/skua_ldm/place.tcl scripts/scan_stitch.tcl
	$(call run_stage,$(TOP_PLACE)/place.log,flow/skua_ldm/place.tcl,$(TOP_STAGE_ENV))
	@test -s $(TOP_PLACE)/skua_ldm_placed.v

$(TOP_CTS)/skua_ldm_cts.def: $(TOP_PLACE)/skua_ldm_placed.def $(TOP_PNR_SDC) $(TOP_FLOW) \
    flow/skua_ldm/clock.tcl tools/layout_hooks.tcl
	$(call run_stage,$(TOP_CTS)/clock.log,flow/skua_ldm/clock.tcl,$(TOP_STAGE_ENV))

$(TOP_ROUTE)/skua_ldm_routed.def: $(TOP_CTS)/skua_ldm_cts.def $(TOP_PNR_SDC) $(TOP_FLOW) \
    flow/skua_ldm/route.tcl tools/layout_hooks.tcl
	$(call run_stage,$(TOP_ROUTE)/route.log,flow/skua_ldm/route.tcl,$(TOP_STAGE_ENV))

$(TOP_FINAL)/skua_ldm.def: $(TOP_ROUTE)/skua_ldm_routed.def $(TOP_PNR_SDC) $(TOP_FLOW) \
    flow/skua_ldm/final.tcl
	$(call run_stage,$(TOP_FINAL)/final.log,flow/skua_ldm/final.tcl,$(TOP_STAGE_ENV))
	@test -s $(TOP_FINAL)/skua_ldm.v

# The GDS is merged in KLayout with the kit's cells and the partition's own
# GDS, which only its final views have.
$(TOP_FINAL)/skua_ldm.gds: $(TOP_FINAL)/skua_ldm.def scripts/merge_top_gds.py \
    $(TOP_LANE_VIEWS)/skua_lane.lef $(TOP_LANE_VIEWS)/skua_lane.gds
	@echo "layout: GDS merge of the top"
	@$(or $(PYTHON_EXE),python3) scripts/merge_top_gds.py --def $< --out $@ \
	  --block $(TOP_LANE_VIEWS)/skua_lane.lef $(TOP_LANE_VIEWS)/skua_lane.gds > $(TOP_FINAL)/merge_gds.log 2>&1 \
	  || { tail -n 20 $(TOP_FINAL)/merge_gds.log; exit 1; }
	@tail -n 2 $(TOP_FINAL)/merge_gds.log

$(TOP_PLACE)/skua_ldm_placed.v: $(TOP_PLACE)/skua_ldm_placed.def
	@test -s $@

floorplan-lane: $(LANE_FLOORPLAN)/skua_lane_pdn.def
place-lane: $(LANE_PLACE)/skua_lane_placed.v
cts-lane: $(LANE_CTS)/skua_lane_cts.def
route-lane: $(LANE_ROUTE)/skua_lane_routed.def
final-lane: $(LANE_FINAL)/skua_lane.def $(LANE_FINAL)/skua_lane.gds
views-lane: $(LANE_FINAL)/skua_lane.lef $(LANE_FINAL)/skua_lane_slow.lib $(LANE_FINAL)/skua_lane_typ.lib \
    $(LANE_FINAL)/skua_lane_fast.lib
floorplan-top: $(TOP_FLOORPLAN)/skua_ldm_pdn.def
place-top: $(TOP_PLACE)/skua_ldm_placed.v
cts-top: $(TOP_CTS)/skua_ldm_cts.def
route-top: $(TOP_ROUTE)/skua_ldm_routed.def
final-top: $(TOP_FINAL)/skua_ldm.def $(TOP_FINAL)/skua_ldm.gds

# The check runs in OpenROAD, apart from the flow that made the layout.
check-floorplan: $(LANE_PLACE)/skua_lane_placed.def
	@DEF=$< $(OPEN_PNR) scripts/check_floorplan.tcl > $(LANE_PLACE)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|check-floorplan)' $(LANE_PLACE)/check_floorplan.log; \
	  test $$status -eq 0

picture-lane: $(LANE_PLACE)/skua_lane_placed.def
	@DEF=$< IMAGE=$(LANE_PLACE)/skua_lane_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPEN_PNR) scripts/layout_image.tcl > $(LANE_PLACE)/picture.log 2>&1 \
	  || { tail -n 20 $(LANE_PLACE)/picture.log; exit 1; }
	@echo "picture: $(LANE_PLACE)/skua_lane_place.png"

picture-top: $(TOP_PLACE)/skua_ldm_placed.def $(LANE_PLACE)/skua_lane.lef
	@DEF=$< EXTRA_LEFS=$(LANE_PLACE)/skua_lane.lef IMAGE=$(TOP_PLACE)/skua_ldm_place.png \
	  QT_QPA_PLATFORM=offscreen $(OPEN_PNR) scripts/layout_image.tcl > $(TOP_PLACE)/picture.log 2>&1 \
	  || { tail -n 20 $(TOP_PLACE)/picture.log; exit 1; }
	@echo "picture: $(TOP_PLACE)/skua_ldm_place.png"
