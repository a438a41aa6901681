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
# The top's stages up to its hold ECO read the partition's views from before
# its spares (LANE_BASE), and its spare and final stages the final ones.
LANE_BASE         = build/skua_lane/base
TOP_LANE_VIEWS   ?= $(if $(wildcard $(LANE_FINAL)/skua_lane.lef $(LANE_FINAL)/skua_lane_slow.lib),$(LANE_FINAL),$(LANE_PLACE))
TOP_BASE_VIEWS   ?= $(if $(wildcard $(LANE_BASE)/skua_lane.lef $(LANE_BASE)/skua_lane_slow.lib),$(LANE_BASE),$(LANE_PLACE))
TOP_STAGE_ENV     = LANE_VIEWS=$(TOP_BASE_VIEWS) SDC_FILE=$(TOP_PNR_SDC) LAYOUT_HOOKS=tools/layout_hooks.tcl
TOP_FINAL_ENV     = LANE_VIEWS=$(TOP_LANE_VIEWS) SDC_FILE=$(TOP_PNR_SDC) LAYOUT_HOOKS=tools/layout_hooks.tcl

.PHONY: floorplan-lane place-lane cts-lane route-lane final-lane views-lane check-floorplan picture-lane \
        floorplan-top place-top picture-top
.PHONY: cts-top route-top eco-top spares-top spares-lane final-top views-base-lane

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

# SIGNATURES
# A stage's output depends on STAGE.sha$(DRY) beside it, and the rule of
# STAGE.sha.check writes that signature with sign (see the Makefile). Its
# prerequisites are the DEFs, netlists and views that the stage reads, and
# it names the scripts, constraints and kit files and the settings that the
# stage passes.
# sign_layout SCRIPT,SOURCES,SETTINGS: the signature of a layout stage
sign_layout = $(call sign,$(1) $(2),$(3) $(PNR) $(1),laypnr -version)

CELL_CORNER_slow = slow_1p08V_125C
CELL_CORNER_typ  = typ_1p20V_25C
CELL_CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ  = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C

# kit_views CORNERS,SRAMS: the kit's LEFs and the corners' Liberty files
kit_views = $(TECH_LEF) $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(2),$(KIT_LIBS)/sg13g2_sram/lef/$(sram).lef) \
  $(foreach corner,$(1),$(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CELL_CORNER_$(corner)).lib \
    $(foreach sram,$(2),$(KIT_LIBS)/sg13g2_sram/lib/$(sram)_$(SRAM_CORNER_$(corner)).lib))

# kit_layouts SRAMS: the kit's LEFs and GDS files and the layer map of a merge
kit_layouts = $(TECH_LEF) $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach sram,$(1),$(KIT_LIBS)/sg13g2_sram/lef/$(sram).lef $(KIT_LIBS)/sg13g2_sram/gds/$(sram).gds) \
  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

LAYER_RC      = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
KLAYOUT_SIGN  = $(KLAYOUT_PYTHON) -c "import klayout.db; print(klayout.db.__version__)"

# PARTITION
LANE_CORNERS      = slow typ fast
LANE_STAGE_ENV    = SDC_FILE=$(LANE_PNR_SDC)
LANE_FLOORPLAN_ENV = SYNTH_NETLIST=$(LANE_PNR_NETLIST)
LANE_READ         = $(LANE_FLOW) $(LANE_PNR_SDC) $(LANE_SOURCED)
LANE_KIT_SLOW     = $(call kit_views,slow,$(LANE_SRAMS))
LANE_KIT_LATE     = $(call kit_views,slow fast,$(LANE_SRAMS)) $(LAYER_RC)
LANE_RCX          = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

$(LANE_FLOORPLAN)/floorplan.sha.check: $(LANE_PNR_NETLIST) FORCE
	+$(call sign_layout,flow/skua_lane/floorplan.tcl,$(LANE_FLOW) scripts/scan_swap.tcl $(LANE_KIT_SLOW),$(LANE_FLOORPLAN_ENV))

$(LANE_FLOORPLAN)/skua_lane_floorplan.def: $(LANE_FLOORPLAN)/floorplan.sha$(DRY)
	$(call run_stage,$(LANE_FLOORPLAN)/floorplan.log,flow/skua_lane/floorplan.tcl,$(LANE_FLOORPLAN_ENV))

$(LANE_FLOORPLAN)/pdn.sha.check: $(LANE_FLOORPLAN)/skua_lane_floorplan.def FORCE
	+$(call sign_layout,flow/skua_lane/pdn.tcl,$(LANE_FLOW) $(LANE_KIT_SLOW))

$(LANE_FLOORPLAN)/skua_lane_pdn.def: $(LANE_FLOORPLAN)/pdn.sha$(DRY)
	$(call run_stage,$(LANE_FLOORPLAN)/pdn.log,flow/skua_lane/pdn.tcl)

$(LANE_PLACE)/place.sha.check: $(LANE_FLOORPLAN)/skua_lane_pdn.def FORCE
	+$(call sign_layout,flow/skua_lane/place.tcl,$(LANE_READ) scripts/scan_stitch.tcl $(LANE_KIT_SLOW) $(LAYER_RC),\
	  $(LANE_STAGE_ENV))

$(LANE_PLACE)/skua_lane_placed.def: $(LANE_PLACE)/place.sha$(DRY)
	$(call run_stage,$(LANE_PLACE)/place.log,flow/skua_lane/place.tcl,$(LANE_STAGE_ENV))
	@test -s $(LANE_PLACE)/skua_lane_placed.v

$(LANE_PLACE)/skua_lane_placed.v: $(LANE_PLACE)/skua_lane_placed.def
	@test -s $@

# The partition's abstract and slow timing view, for the top.
$(LANE_PLACE)/abstract.sha.check: $(LANE_PLACE)/skua_lane_placed.def FORCE
	+$(call sign_layout,flow/skua_lane/abstract.tcl,$(LANE_READ) $(LANE_KIT_SLOW) $(LAYER_RC),$(LANE_STAGE_ENV))

$(LANE_PLACE)/skua_lane.lef: $(LANE_PLACE)/abstract.sha$(DRY)
	$(call run_stage,$(LANE_PLACE)/abstract.log,flow/skua_lane/abstract.tcl,$(LANE_STAGE_ENV))
	@test -s $(LANE_PLACE)/skua_lane_slow.lib

$(LANE_PLACE)/skua_lane_slow.lib: $(LANE_PLACE)/skua_lane.lef
	@test -s $@

$(LANE_CTS)/clock.sha.check: $(LANE_PLACE)/skua_lane_placed.def FORCE
	+$(call sign_layout,flow/skua_lane/clock.tcl,$(LANE_READ) $(LANE_KIT_LATE),$(LANE_STAGE_ENV))

$(LANE_CTS)/skua_lane_cts.def: $(LANE_CTS)/clock.sha$(DRY)
	$(call run_stage,$(LANE_CTS)/clock.log,flow/skua_lane/clock.tcl,$(LANE_STAGE_ENV))

$(LANE_ROUTE)/route.sha.check: $(LANE_CTS)/skua_lane_cts.def FORCE
	+$(call sign_layout,flow/skua_lane/route.tcl,$(LANE_READ) $(LANE_KIT_LATE),$(LANE_STAGE_ENV))

$(LANE_ROUTE)/skua_lane_routed.def: $(LANE_ROUTE)/route.sha$(DRY)
	$(call run_stage,$(LANE_ROUTE)/route.log,flow/skua_lane/route.tcl,$(LANE_STAGE_ENV))

# SPARE CELLS
# Spares take free sites of the routed layout, whose cells all stay in place.
# Their tie nets are routed in a scratch session that holds every other wire
# as special wiring, and only the new wiring is spliced into the layout. Both
# levels run this at eight threads, so that the router repeats exactly.
LANE_SPARES   = build/skua_lane/spares
SPARE_FLOW    = flow/lib/spares.tcl flow/lib/route_held.tcl scripts/splice_nets.py
SPARE_THREADS = 8
LANE_MACRO_LEFS = $(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,\
                    $(KIT_LIBS)/sg13g2_sram/lef/$(sram).lef)

# route_held DIR,DESIGN,MACRO_LEFS: the spare nets routed around held wiring
# and spliced into the placed layout
define route_held
	@echo "layout: spare nets of $(2), every other wire held"
	@start=$$(date +%s); \
	  DEF_IN=$(1)/$(2)_spares_placed.def DEF_OUT=$(1)/held_routed.def ROUTE_NETS=$(1)/spare_nets.txt \
	  SIGNAL_LAYERS=Metal2-Metal5 MACRO_LEFS="$(3)" \
	  $(PNR) -log $(1)/route_held.log flow/lib/route_held.tcl > $(1)/route_held.out 2>&1 \
	    || { tail -n 30 $(1)/route_held.out; echo "layout: held routing of $(2) failed, see $(1)/route_held.out"; exit 1; }; \
	  echo "layout: held routing took $$(( $$(date +%s) - start )) s"
	@grep -hE '^route held' $(1)/route_held.log
	@python3 scripts/splice_nets.py --base $(1)/$(2)_spares_placed.def --routed $(1)/held_routed.def \
	  --nets $(1)/spare_nets.txt --out $@
endef

$(LANE_SPARES)/spares.sha.check: $(LANE_ROUTE)/skua_lane_routed.def FORCE
	+$(call sign_layout,flow/skua_lane/spares.tcl,$(LANE_FLOW) $(SPARE_FLOW) $(LANE_KIT_SLOW) $(LANE_MACRO_LEFS))

$(LANE_SPARES)/skua_lane_spares_placed.def: $(LANE_SPARES)/spares.sha$(DRY)
	$(call run_stage,$(LANE_SPARES)/spares.log,flow/skua_lane/spares.tcl)
	@grep -hE '^spares' $(LANE_SPARES)/spares.log

$(LANE_SPARES)/skua_lane_spares.def: $(LANE_SPARES)/skua_lane_spares_placed.def
	$(call route_held,$(LANE_SPARES),skua_lane,$(LANE_MACRO_LEFS))

$(LANE_SPARES)/skua_lane_spares_placed.def $(LANE_SPARES)/skua_lane_spares.def \
    $(LANE_SPARES)/spares.sha.check: private PNR_THREADS = $(SPARE_THREADS)

# The final DEF and netlist, then the GDS merged in KLayout with the kit's
# cell and SRAM layouts.
$(LANE_FINAL)/final.sha.check: $(LANE_SPARES)/skua_lane_spares.def FORCE
	+$(call sign_layout,flow/skua_lane/final.tcl,$(LANE_READ) $(LANE_KIT_LATE) $(LANE_RCX),$(LANE_STAGE_ENV))

$(LANE_FINAL)/skua_lane.def: $(LANE_FINAL)/final.sha$(DRY)
	$(call run_stage,$(LANE_FINAL)/final.log,flow/skua_lane/final.tcl,$(LANE_STAGE_ENV))
	@test -s $(LANE_FINAL)/skua_lane.v

$(LANE_FINAL)/merge_gds.sha.check: $(LANE_FINAL)/skua_lane.def FORCE
	+$(call sign,scripts/merge_gds.py $(call kit_layouts,$(LANE_SRAMS)),$(KLAYOUT_PYTHON) srams=$(LANE_SRAMS),\
	  $(KLAYOUT_SIGN))

$(LANE_FINAL)/skua_lane.gds: $(LANE_FINAL)/merge_gds.sha$(DRY)
	@echo "layout: GDS merge"
	@rm -f $@
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(LANE_FINAL)/skua_lane.def --out $@ \
	  --srams "$(LANE_SRAMS)" > $(LANE_FINAL)/merge_gds.log 2>&1 \
	  || { tail -n 20 $(LANE_FINAL)/merge_gds.log; exit 1; }
	@tail -n 3 $(LANE_FINAL)/merge_gds.log

# SIGN-OFF EXTRACTION
# The views and the top's hold ECO are timed on the sign-off command's own
# extraction of the final layout, one SPEF a corner, since the layout tool's
# extraction read the clock tree short.
SIGNOFF_THREADS  = 4
LANE_EXTRACTION  = $(LANE_FINAL)/extraction
LANE_BASE_EXTRACTION = $(LANE_BASE)/extraction
sign_extraction  = $(call sign,$(1) $(1:.toml=.limits.toml) $(wildcard $(1:.toml=.common.toml)) design.json $(2),$(3) -j $(SIGNOFF_THREADS),signoff --version)

# extract CONFIG,OUT,SETTINGS: the sign-off command's extraction alone
define extract
	@echo "extraction: $(2)"
	@rm -f $@
	@signoff run $(1) $(3) --only parasitics -j $(SIGNOFF_THREADS) --out $(2) > $(2).log 2>&1 \
	  || { tail -n 20 $(2).log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(2).log
	@test -s $@
endef

$(LANE_FINAL)/extraction.sha.check: $(LANE_FINAL)/skua_lane.def FORCE
	+$(call sign_extraction,signoff/skua_lane.toml,designs/skua_lane.json)

$(LANE_EXTRACTION)/report.json: $(LANE_FINAL)/extraction.sha$(DRY)
	$(call extract,signoff/skua_lane.toml,$(LANE_EXTRACTION))

# Each timing view in a session of its own with one corner loaded, so that
# the fast view does not take the slow corner's delays. The slow session
# writes the LEF too.
# lane_views DIR,DEF,EXTRACTION: the view rules of one layout of the partition
define lane_views
$(LANE_CORNERS:%=$(1)/views_%.sha.check): $(1)/views_%.sha.check: $(2) $(3)/report.json FORCE
	+$$(call sign_layout,flow/skua_lane/views.tcl,$$(LANE_READ) $$(call kit_views,$$*,$$(LANE_SRAMS)),\
	  $$(LANE_STAGE_ENV) CORNER=$$* SPEF_FILE=$(3)/parasitics/$$(CELL_CORNER_$$*).spef VIEW_DEF=$(2) VIEW_DIR=$(1))

$(LANE_CORNERS:%=$(1)/skua_lane_%.lib): $(1)/skua_lane_%.lib: $(1)/views_%.sha$$(DRY)
	$$(call run_stage,$(1)/views_$$*.log,flow/skua_lane/views.tcl,$$(LANE_STAGE_ENV) CORNER=$$* \
	  SPEF_FILE=$(3)/parasitics/$$(CELL_CORNER_$$*).spef VIEW_DEF=$(2) VIEW_DIR=$(1))

$(1)/skua_lane.lef: $(1)/skua_lane_slow.lib
	@test -s $$@

$(LANE_CORNERS:%=$(1)/skua_lane_%.lib) $(LANE_CORNERS:%=$(1)/views_%.sha.check): \
    private PNR_THREADS = $(LANE_LATE_THREADS)
endef

$(eval $(call lane_views,$(LANE_FINAL),$(LANE_FINAL)/skua_lane.def,$(LANE_EXTRACTION)))

# BASE VIEWS
# The top's layout up to its hold ECO is built on the views of the partition
# as routed before its spares, so that it repeats release 1.2 exactly. The
# spares' tie wires change the coupling of their neighbours, and so the
# views, by up to a picosecond.
$(LANE_BASE)/extraction.sha.check: $(LANE_ROUTE)/skua_lane_routed.def FORCE
	+$(call sign_extraction,signoff/skua_lane.toml,designs/skua_lane.json,-D layout=$(LANE_ROUTE)/skua_lane_routed.def)

$(LANE_BASE_EXTRACTION)/report.json: $(LANE_BASE)/extraction.sha$(DRY)
	@mkdir -p $(LANE_BASE)
	$(call extract,signoff/skua_lane.toml,$(LANE_BASE_EXTRACTION),-D layout=$(LANE_ROUTE)/skua_lane_routed.def)

$(eval $(call lane_views,$(LANE_BASE),$(LANE_ROUTE)/skua_lane_routed.def,$(LANE_BASE_EXTRACTION)))

$(LANE_CTS)/skua_lane_cts.def $(LANE_ROUTE)/skua_lane_routed.def $(LANE_FINAL)/skua_lane.def \
    $(LANE_CTS)/clock.sha.check $(LANE_ROUTE)/route.sha.check \
    $(LANE_FINAL)/final.sha.check: private PNR_THREADS = $(LANE_LATE_THREADS)

# TOP
# The placement stages read the partition's abstract and slow view, the
# later ones its fast view too, for which a placement's slow view stands in.
TOP_FLOORPLAN_ENV = LANE_VIEWS=$(TOP_BASE_VIEWS) SYNTH_NETLIST=$(TOP_PNR_NETLIST)
TOP_READ          = $(TOP_FLOW) $(TOP_PNR_SDC) $(TOP_SOURCED)
TOP_KIT_SLOW      = $(call kit_views,slow)
TOP_KIT_LATE      = $(call kit_views,slow fast) $(LAYER_RC)
TOP_PLACE_VIEWS   = $(TOP_BASE_VIEWS)/skua_lane.lef $(TOP_BASE_VIEWS)/skua_lane_slow.lib
TOP_LATE_VIEWS    = $(TOP_PLACE_VIEWS) $(if $(filter place,$(notdir $(TOP_BASE_VIEWS))), \
                      $(wildcard $(TOP_BASE_VIEWS)/skua_lane_fast.lib),$(TOP_BASE_VIEWS)/skua_lane_fast.lib)
TOP_FINAL_VIEWS   = $(addprefix $(TOP_LANE_VIEWS)/,skua_lane.lef skua_lane_slow.lib skua_lane_fast.lib)

$(TOP_FLOORPLAN)/floorplan.sha.check: $(TOP_PNR_NETLIST) $(TOP_PLACE_VIEWS) FORCE
	+$(call sign_layout,flow/skua_ldm/floorplan.tcl,$(TOP_FLOW) scripts/scan_swap.tcl $(TOP_KIT_SLOW),$(TOP_FLOORPLAN_ENV))

$(TOP_FLOORPLAN)/skua_ldm_floorplan.def: $(TOP_FLOORPLAN)/floorplan.sha$(DRY)
	$(call run_stage,$(TOP_FLOORPLAN)/floorplan.log,flow/skua_ldm/floorplan.tcl,$(TOP_FLOORPLAN_ENV))

$(TOP_FLOORPLAN)/pdn.sha.check: $(TOP_FLOORPLAN)/skua_ldm_floorplan.def $(TOP_PLACE_VIEWS) FORCE
	+$(call sign_layout,flow/skua_ldm/pdn.tcl,$(TOP_FLOW) $(TOP_KIT_SLOW),LANE_VIEWS=$(TOP_BASE_VIEWS))

$(TOP_FLOORPLAN)/skua_ldm_pdn.def: $(TOP_FLOORPLAN)/pdn.sha$(DRY)
	$(call run_stage,$(TOP_FLOORPLAN)/pdn.log,flow/skua_ldm/pdn.tcl,LANE_VIEWS=$(TOP_BASE_VIEWS))

$(TOP_PLACE)/place.sha.check: $(TOP_FLOORPLAN)/skua_ldm_pdn.def $(TOP_PLACE_VIEWS) FORCE
	+$(call sign_layout,flow/skua_ldm/place.tcl,$(TOP_READ) scripts/scan_stitch.tcl $(TOP_KIT_SLOW) $(LAYER_RC),\
	  $(TOP_STAGE_ENV))

$(TOP_PLACE)/skua_ldm_placed.def: $(TOP_PLACE)/place.sha$(DRY)
	$(call run_stage,$(TOP_PLACE)/place.log,flow/skua_ldm/place.tcl,$(TOP_STAGE_ENV))
	@test -s $(TOP_PLACE)/skua_ldm_placed.v

$(TOP_PLACE)/skua_ldm_placed.v: $(TOP_PLACE)/skua_ldm_placed.def
	@test -s $@

$(TOP_CTS)/clock.sha.check: $(TOP_PLACE)/skua_ldm_placed.def $(TOP_LATE_VIEWS) FORCE
	+$(call sign_layout,flow/skua_ldm/clock.tcl,$(TOP_READ) tools/layout_hooks.tcl $(TOP_KIT_LATE),$(TOP_STAGE_ENV))

$(TOP_CTS)/skua_ldm_cts.def: $(TOP_CTS)/clock.sha$(DRY)
	$(call run_stage,$(TOP_CTS)/clock.log,flow/skua_ldm/clock.tcl,$(TOP_STAGE_ENV))

$(TOP_ROUTE)/route.sha.check: $(TOP_CTS)/skua_ldm_cts.def $(TOP_LATE_VIEWS) FORCE
	+$(call sign_layout,flow/skua_ldm/route.tcl,$(TOP_READ) tools/layout_hooks.tcl $(TOP_KIT_LATE),$(TOP_STAGE_ENV))

$(TOP_ROUTE)/skua_ldm_routed.def: $(TOP_ROUTE)/route.sha$(DRY)
	$(call run_stage,$(TOP_ROUTE)/route.log,flow/skua_ldm/route.tcl,$(TOP_STAGE_ENV))

# HOLD ECO
# The routed top is extracted by the sign-off command, timed flat with the
# partition's netlist and extraction in each mode and corner, and given a
# delay cell at each endpoint of its own logic under the hold target.
TOP_ECO          = build/skua_ldm/eco
TOP_EXTRACTION   = $(TOP_ECO)/extraction
ECO_MODES        = func shift
ECO_CORNERS      = slow typ fast
ECO_FLAT_ENV     = TOP_NETLIST=$(TOP_EXTRACTION)/layout/final.v LANE_NETLIST=$(LANE_BASE_EXTRACTION)/layout/final.v

$(TOP_ECO)/extraction.sha.check: $(TOP_ROUTE)/skua_ldm_routed.def FORCE
	+$(call sign_extraction,signoff/skua_ldm.toml,,-D layout=$(TOP_ROUTE)/skua_ldm_routed.def)

$(TOP_EXTRACTION)/report.json: $(TOP_ECO)/extraction.sha$(DRY)
	$(call extract,signoff/skua_ldm.toml,$(TOP_EXTRACTION),-D layout=$(TOP_ROUTE)/skua_ldm_routed.def)

$(TOP_ECO)/targets.sha.check: $(TOP_EXTRACTION)/report.json $(LANE_BASE_EXTRACTION)/report.json FORCE
	+$(call sign_layout,flow/skua_ldm/eco_targets.tcl,$(TOP_READ) constraints/skua_ldm_shift.sdc \
	  $(call kit_views,$(ECO_CORNERS),$(LANE_SRAMS)),$(TOP_STAGE_ENV) $(ECO_FLAT_ENV))

$(TOP_ECO)/targets.txt: $(TOP_ECO)/targets.sha$(DRY)
	@rm -f $@ $(TOP_ECO)/targets_*.txt
	@for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	  case $$corner in slow) name=$(CELL_CORNER_slow);; typ) name=$(CELL_CORNER_typ);; fast) name=$(CELL_CORNER_fast);; esac; \
	  $(TOP_STAGE_ENV) $(ECO_FLAT_ENV) MODE=$$mode CORNER=$$corner \
	    TOP_SPEF=$(TOP_EXTRACTION)/parasitics/$$name.spef LANE_SPEF=$(LANE_BASE_EXTRACTION)/parasitics/$$name.spef \
	    TARGETS=$(TOP_ECO)/targets_$${mode}_$$corner.txt \
	    $(PNR) -log $(TOP_ECO)/targets_$${mode}_$$corner.log flow/skua_ldm/eco_targets.tcl \
	    > $(TOP_ECO)/targets_$${mode}_$$corner.out 2>&1 \
	    || { tail -n 20 $(TOP_ECO)/targets_$${mode}_$$corner.out; exit 1; }; \
	  grep -h '^eco targets' $(TOP_ECO)/targets_$${mode}_$$corner.log; \
	done; done
	@cat $(TOP_ECO)/targets_*.txt > $@

$(TOP_ECO)/eco.sha.check: $(TOP_ROUTE)/skua_ldm_routed.def $(TOP_ECO)/targets.txt $(TOP_LATE_VIEWS) FORCE
	+$(call sign_layout,flow/skua_ldm/eco.tcl,$(TOP_READ) tools/layout_hooks.tcl $(TOP_KIT_LATE),\
	  $(TOP_STAGE_ENV) TARGET_DIR=$(TOP_ECO))

$(TOP_ECO)/skua_ldm_eco.def: $(TOP_ECO)/eco.sha$(DRY)
	$(call run_stage,$(TOP_ECO)/eco.log,flow/skua_ldm/eco.tcl,$(TOP_STAGE_ENV) TARGET_DIR=$(TOP_ECO))

# SPARE CELLS OF THE TOP
TOP_SPARES = build/skua_ldm/spares

$(TOP_SPARES)/spares.sha.check: $(TOP_ECO)/skua_ldm_eco.def $(TOP_LANE_VIEWS)/skua_lane.lef FORCE
	+$(call sign_layout,flow/skua_ldm/spares.tcl,$(TOP_FLOW) $(SPARE_FLOW) $(TOP_KIT_SLOW),LANE_VIEWS=$(TOP_LANE_VIEWS))

$(TOP_SPARES)/skua_ldm_spares_placed.def: $(TOP_SPARES)/spares.sha$(DRY)
	$(call run_stage,$(TOP_SPARES)/spares.log,flow/skua_ldm/spares.tcl,LANE_VIEWS=$(TOP_LANE_VIEWS))
	@grep -hE '^spares' $(TOP_SPARES)/spares.log

$(TOP_SPARES)/skua_ldm_spares.def: $(TOP_SPARES)/skua_ldm_spares_placed.def
	$(call route_held,$(TOP_SPARES),skua_ldm,$(TOP_LANE_VIEWS)/skua_lane.lef)

$(TOP_SPARES)/skua_ldm_spares_placed.def $(TOP_SPARES)/skua_ldm_spares.def \
    $(TOP_SPARES)/spares.sha.check: private PNR_THREADS = $(SPARE_THREADS)

$(TOP_FINAL)/final.sha.check: $(TOP_SPARES)/skua_ldm_spares.def $(TOP_FINAL_VIEWS) FORCE
	+$(call sign_layout,flow/skua_ldm/final.tcl,$(TOP_READ) $(TOP_KIT_LATE) \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules,$(TOP_FINAL_ENV))

$(TOP_FINAL)/skua_ldm.def: $(TOP_FINAL)/final.sha$(DRY)
	$(call run_stage,$(TOP_FINAL)/final.log,flow/skua_ldm/final.tcl,$(TOP_FINAL_ENV))
	@test -s $(TOP_FINAL)/skua_ldm.v

# The GDS is merged in KLayout with the kit's cells and the partition's
# filled GDS, which only its final views have.
$(TOP_FINAL)/merge_gds.sha.check: $(TOP_FINAL)/skua_ldm.def $(TOP_LANE_VIEWS)/skua_lane.lef \
    $(TOP_LANE_VIEWS)/skua_lane_filled.gds FORCE
	+$(call sign,scripts/merge_top_gds.py $(kit_layouts),$(or $(PYTHON_EXE),python3),$(KLAYOUT_SIGN))

$(TOP_FINAL)/skua_ldm.gds: $(TOP_FINAL)/merge_gds.sha$(DRY)
	@echo "layout: GDS merge of the top"
	@rm -f $@
	@$(or $(PYTHON_EXE),python3) scripts/merge_top_gds.py --def $(TOP_FINAL)/skua_ldm.def --out $@ \
	  --block $(TOP_LANE_VIEWS)/skua_lane.lef $(TOP_LANE_VIEWS)/skua_lane_filled.gds > $(TOP_FINAL)/merge_gds.log 2>&1 \
	  || { tail -n 20 $(TOP_FINAL)/merge_gds.log; exit 1; }
	@tail -n 2 $(TOP_FINAL)/merge_gds.log

floorplan-lane: $(LANE_FLOORPLAN)/skua_lane_pdn.def
place-lane: $(LANE_PLACE)/skua_lane_placed.v
cts-lane: $(LANE_CTS)/skua_lane_cts.def
route-lane: $(LANE_ROUTE)/skua_lane_routed.def
# The partition's fill reads the top's DEF: final-lane fills it once the top
# has one, and final-top otherwise.
final-lane: $(LANE_FINAL)/skua_lane.def $(LANE_FINAL)/skua_lane.gds \
    $(if $(wildcard $(TOP_FINAL)/skua_ldm.def),$(LANE_FINAL)/skua_lane_filled.gds)
views-base-lane: $(addprefix $(LANE_BASE)/,skua_lane.lef skua_lane_slow.lib skua_lane_typ.lib skua_lane_fast.lib)
views-lane: $(LANE_FINAL)/skua_lane.lef $(LANE_FINAL)/skua_lane_slow.lib $(LANE_FINAL)/skua_lane_typ.lib \
    $(LANE_FINAL)/skua_lane_fast.lib
floorplan-top: $(TOP_FLOORPLAN)/skua_ldm_pdn.def
place-top: $(TOP_PLACE)/skua_ldm_placed.v
cts-top: $(TOP_CTS)/skua_ldm_cts.def
route-top: $(TOP_ROUTE)/skua_ldm_routed.def
eco-top: $(TOP_ECO)/skua_ldm_eco.def
spares-top: $(TOP_SPARES)/skua_ldm_spares.def
spares-lane: $(LANE_SPARES)/skua_lane_spares.def
final-top: $(TOP_FINAL)/skua_ldm.def $(TOP_FINAL)/skua_ldm.gds $(LANE_FINAL)/skua_lane_filled.gds \
    $(TOP_FINAL)/skua_ldm_filled.gds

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
