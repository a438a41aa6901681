# LAYOUT
# Every stage runs laypnr with the placer's fixed seed, so that a run repeats
# exactly. Each stage reads the DEF of the one before, at four threads (the
# partition's stages from the clock tree on took eight up to release 1.4).
# From release 2.0 the stages of both levels run in this order: floorplan
# and scan swap, grid, placement with the spare clusters, clock tree and
# hold repair, decap, global route and its repair, detailed route, the top's
# hold ECO, fill, views.
PNR_THREADS ?= 4
PNR          = laypnr -exit -no_splash -threads $(PNR_THREADS)
OPEN_PNR     = openroad -exit -no_splash
FLOW_LIB     = flow/lib/common.tcl flow/lib/checks.tcl flow/lib/spares.tcl

LANE_PNR_NETLIST ?= build/skua_lane/synth/skua_lane.v
LANE_PNR_SDC     ?= constraints/skua_lane_func.sdc
LANE_FLOORPLAN    = build/skua_lane/floorplan
LANE_PLACE        = build/skua_lane/place
LANE_FLOW         = $(FLOW_LIB) flow/skua_lane/setup.tcl
LANE_VIEWS        = $(LANE_PLACE)/skua_lane.lef $(LANE_PLACE)/skua_lane_slow.lib
LANE_CTS          = build/skua_lane/cts
LANE_EARLY        = build/skua_lane/early
LANE_DECAP        = build/skua_lane/decap
LANE_ROUTE        = build/skua_lane/route
LANE_FINAL        = build/skua_lane/final
LANE_LATE_THREADS = 4
KLAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)

TOP_PNR_NETLIST  ?= build/skua_ldm/synth/skua_ldm.v
TOP_PNR_SDC      ?= constraints/skua_ldm_func.sdc
TOP_FLOORPLAN     = build/skua_ldm/floorplan
TOP_PLACE         = build/skua_ldm/place
TOP_CTS           = build/skua_ldm/cts
TOP_DECAP         = build/skua_ldm/decap
TOP_ROUTE         = build/skua_ldm/route
TOP_FINAL         = build/skua_ldm/final
TOP_FLOW          = $(FLOW_LIB) flow/skua_ldm/setup.tcl

# The top reads the partition's final views once they exist, and before
# that its early views, written from the partition's clock tree stage.
# make signoff names the final ones for every stage of the top.
lane_final_views  = $(wildcard $(LANE_FINAL)/skua_lane.lef $(LANE_FINAL)/skua_lane_slow.lib)
TOP_LANE_VIEWS   ?= $(if $(lane_final_views),$(LANE_FINAL),$(LANE_EARLY))
TOP_BASE_VIEWS   ?= $(TOP_LANE_VIEWS)
TOP_STAGE_ENV     = LANE_VIEWS=$(TOP_BASE_VIEWS) SDC_FILE=$(TOP_PNR_SDC) LAYOUT_HOOKS=tools/layout_hooks.tcl
TOP_FINAL_ENV     = LANE_VIEWS=$(TOP_LANE_VIEWS) SDC_FILE=$(TOP_PNR_SDC) LAYOUT_HOOKS=tools/layout_hooks.tcl

.PHONY: floorplan-lane place-lane cts-lane views-early-lane decap-lane global-lane route-lane final-lane \
        views-lane check-floorplan picture-lane floorplan-top place-top picture-top
.PHONY: cts-top decap-top global-top route-top eco-top final-top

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
	@grep -hE '^(utilization|check|scan chain|scan swap|scan stitch|worst slack|tns|clock|sram clock|router|antenna|view|spares|spare leaves|decap)' $(1) || true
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
	+$(call sign_layout,flow/skua_lane/place.tcl,$(LANE_READ) scripts/scan_stitch.tcl flow/skua_lane/spares.tcl \
	  $(LANE_KIT_SLOW) $(LAYER_RC),$(LANE_STAGE_ENV))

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

# Early views of the partition for the top, each corner in a session of its
# own on the clock tree stage's placement estimate.
$(LANE_CORNERS:%=$(LANE_EARLY)/views_%.sha.check): $(LANE_EARLY)/views_%.sha.check: $(LANE_CTS)/skua_lane_cts.def FORCE
	+$(call sign_layout,flow/skua_lane/views.tcl,$(LANE_READ) $(call kit_views,$*,$(LANE_SRAMS)) $(LAYER_RC),\
	  $(LANE_STAGE_ENV) CORNER=$* VIEW_DEF=$(LANE_CTS)/skua_lane_cts.def VIEW_DIR=$(LANE_EARLY))

$(LANE_CORNERS:%=$(LANE_EARLY)/skua_lane_%.lib): $(LANE_EARLY)/skua_lane_%.lib: $(LANE_EARLY)/views_%.sha$(DRY)
	$(call run_stage,$(LANE_EARLY)/views_$*.log,flow/skua_lane/views.tcl,$(LANE_STAGE_ENV) CORNER=$* \
	  VIEW_DEF=$(LANE_CTS)/skua_lane_cts.def VIEW_DIR=$(LANE_EARLY))

$(LANE_EARLY)/skua_lane.lef: $(LANE_EARLY)/skua_lane_slow.lib
	@test -s $@

# Decap after hold repair, global route and its repair, then the detailed
# route and the fill. DECAP_FILL sets the share of each region's free sites
# that decap may take for a trial, above the check's limit too.
LANE_DECAP_FLOW = flow/lib/decap.tcl
DECAP_FILL     ?=
DECAP_ENV       = $(if $(DECAP_FILL),DECAP_FILL=$(DECAP_FILL))

$(LANE_DECAP)/decap.sha.check: $(LANE_CTS)/skua_lane_cts.def FORCE
	+$(call sign_layout,flow/skua_lane/decap.tcl,$(LANE_FLOW) $(LANE_DECAP_FLOW) $(LANE_KIT_SLOW),$(DECAP_ENV))

$(LANE_DECAP)/skua_lane_decap.def: $(LANE_DECAP)/decap.sha$(DRY)
	$(call run_stage,$(LANE_DECAP)/decap.log,flow/skua_lane/decap.tcl,$(DECAP_ENV))

$(LANE_ROUTE)/global.sha.check: $(LANE_DECAP)/skua_lane_decap.def FORCE
	+$(call sign_layout,flow/skua_lane/global.tcl,$(LANE_READ) $(LANE_KIT_LATE),$(LANE_STAGE_ENV))

$(LANE_ROUTE)/skua_lane_global.def: $(LANE_ROUTE)/global.sha$(DRY)
	$(call run_stage,$(LANE_ROUTE)/global.log,flow/skua_lane/global.tcl,$(LANE_STAGE_ENV))
	@test -s $(LANE_ROUTE)/skua_lane_global.v

$(LANE_ROUTE)/route.sha.check: $(LANE_ROUTE)/skua_lane_global.def FORCE
	+$(call sign_layout,flow/skua_lane/route.tcl,$(LANE_READ) $(LANE_KIT_LATE),$(LANE_STAGE_ENV))

$(LANE_ROUTE)/skua_lane_routed.def: $(LANE_ROUTE)/route.sha$(DRY)
	$(call run_stage,$(LANE_ROUTE)/route.log,flow/skua_lane/route.tcl,$(LANE_STAGE_ENV))

# HELD ROUTING
# The ECO method routes a change's nets with every other wire held, at eight
# threads so that the router repeats exactly (pnr_eco.mk).
SPARE_THREADS = 8

# The final DEF and netlist, then the GDS merged in KLayout with the kit's
# cell and SRAM layouts.
$(LANE_FINAL)/final.sha.check: $(LANE_ROUTE)/skua_lane_routed.def FORCE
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

$(LANE_CTS)/skua_lane_cts.def $(LANE_ROUTE)/skua_lane_global.def $(LANE_ROUTE)/skua_lane_routed.def \
    $(LANE_FINAL)/skua_lane.def $(LANE_CTS)/clock.sha.check $(LANE_ROUTE)/global.sha.check \
    $(LANE_ROUTE)/route.sha.check $(LANE_FINAL)/final.sha.check \
    $(LANE_CORNERS:%=$(LANE_EARLY)/skua_lane_%.lib) $(LANE_CORNERS:%=$(LANE_EARLY)/views_%.sha.check): \
    private PNR_THREADS = $(LANE_LATE_THREADS)

# TOP
# The placement stages read the partition's abstract and slow view, the
# later ones its fast view too.
TOP_FLOORPLAN_ENV = LANE_VIEWS=$(TOP_BASE_VIEWS) SYNTH_NETLIST=$(TOP_PNR_NETLIST)
TOP_READ          = $(TOP_FLOW) $(TOP_PNR_SDC) $(TOP_SOURCED)
TOP_KIT_SLOW      = $(call kit_views,slow)
TOP_KIT_LATE      = $(call kit_views,slow fast) $(LAYER_RC)
TOP_PLACE_VIEWS   = $(TOP_BASE_VIEWS)/skua_lane.lef $(TOP_BASE_VIEWS)/skua_lane_slow.lib
TOP_LATE_VIEWS    = $(TOP_PLACE_VIEWS) $(TOP_BASE_VIEWS)/skua_lane_fast.lib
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
	+$(call sign_layout,flow/skua_ldm/place.tcl,$(TOP_READ) scripts/scan_stitch.tcl flow/skua_ldm/spares.tcl \
	  $(TOP_KIT_SLOW) $(LAYER_RC),$(TOP_STAGE_ENV))

$(TOP_PLACE)/skua_ldm_placed.def: $(TOP_PLACE)/place.sha$(DRY)
	$(call run_stage,$(TOP_PLACE)/place.log,flow/skua_ldm/place.tcl,$(TOP_STAGE_ENV))
	@test -s $(TOP_PLACE)/skua_ldm_placed.v

$(TOP_PLACE)/skua_ldm_placed.v: $(TOP_PLACE)/skua_ldm_placed.def
	@test -s $@

$(TOP_CTS)/clock.sha.check: $(TOP_PLACE)/skua_ldm_placed.def $(TOP_LATE_VIEWS) FORCE
	+$(call sign_layout,flow/skua_ldm/clock.tcl,$(TOP_READ) tools/layout_hooks.tcl $(TOP_KIT_LATE),$(TOP_STAGE_ENV))

$(TOP_CTS)/skua_ldm_cts.def: $(TOP_CTS)/clock.sha$(DRY)
	$(call run_stage,$(TOP_CTS)/clock.log,flow/skua_ldm/clock.tcl,$(TOP_STAGE_ENV))

$(TOP_DECAP)/decap.sha.check: $(TOP_CTS)/skua_ldm_cts.def $(TOP_PLACE_VIEWS) FORCE
	+$(call sign_layout,flow/skua_ldm/decap.tcl,$(TOP_FLOW) flow/lib/decap.tcl $(TOP_KIT_SLOW),\
	  LANE_VIEWS=$(TOP_BASE_VIEWS) $(DECAP_ENV))

$(TOP_DECAP)/skua_ldm_decap.def: $(TOP_DECAP)/decap.sha$(DRY)
	$(call run_stage,$(TOP_DECAP)/decap.log,flow/skua_ldm/decap.tcl,LANE_VIEWS=$(TOP_BASE_VIEWS) $(DECAP_ENV))

$(TOP_ROUTE)/global.sha.check: $(TOP_DECAP)/skua_ldm_decap.def $(TOP_LATE_VIEWS) FORCE
	+$(call sign_layout,flow/skua_ldm/global.tcl,$(TOP_READ) tools/layout_hooks.tcl $(TOP_KIT_LATE),$(TOP_STAGE_ENV))

$(TOP_ROUTE)/skua_ldm_global.def: $(TOP_ROUTE)/global.sha$(DRY)
	$(call run_stage,$(TOP_ROUTE)/global.log,flow/skua_ldm/global.tcl,$(TOP_STAGE_ENV))
	@test -s $(TOP_ROUTE)/skua_ldm_global.v

$(TOP_ROUTE)/route.sha.check: $(TOP_ROUTE)/skua_ldm_global.def $(TOP_LATE_VIEWS) FORCE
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
ECO_FLAT_ENV     = TOP_NETLIST=$(TOP_EXTRACTION)/layout/final.v LANE_NETLIST=$(LANE_EXTRACTION)/layout/final.v

$(TOP_ECO)/extraction.sha.check: $(TOP_ROUTE)/skua_ldm_routed.def FORCE
	+$(call sign_extraction,signoff/skua_ldm.toml,,-D layout=$(TOP_ROUTE)/skua_ldm_routed.def)

$(TOP_EXTRACTION)/report.json: $(TOP_ECO)/extraction.sha$(DRY)
	$(call extract,signoff/skua_ldm.toml,$(TOP_EXTRACTION),-D layout=$(TOP_ROUTE)/skua_ldm_routed.def)

$(TOP_ECO)/targets.sha.check: $(TOP_EXTRACTION)/report.json $(LANE_EXTRACTION)/report.json FORCE
	+$(call sign_layout,flow/skua_ldm/eco_targets.tcl,$(TOP_READ) constraints/skua_ldm_shift.sdc \
	  $(call kit_views,$(ECO_CORNERS),$(LANE_SRAMS)),$(TOP_STAGE_ENV) $(ECO_FLAT_ENV))

$(TOP_ECO)/targets.txt: $(TOP_ECO)/targets.sha$(DRY)
	@rm -f $@ $(TOP_ECO)/targets_*.txt
	@for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	  case $$corner in slow) name=$(CELL_CORNER_slow);; typ) name=$(CELL_CORNER_typ);; fast) name=$(CELL_CORNER_fast);; esac; \
	  $(TOP_STAGE_ENV) $(ECO_FLAT_ENV) MODE=$$mode CORNER=$$corner \
	    TOP_SPEF=$(TOP_EXTRACTION)/parasitics/$$name.spef LANE_SPEF=$(LANE_EXTRACTION)/parasitics/$$name.spef \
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

$(TOP_FINAL)/final.sha.check: $(TOP_ECO)/skua_ldm_eco.def $(TOP_FINAL_VIEWS) FORCE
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
views-early-lane: $(addprefix $(LANE_EARLY)/,skua_lane.lef skua_lane_slow.lib skua_lane_typ.lib skua_lane_fast.lib)
decap-lane: $(LANE_DECAP)/skua_lane_decap.def
global-lane: $(LANE_ROUTE)/skua_lane_global.def
route-lane: $(LANE_ROUTE)/skua_lane_routed.def
# The partition's fill reads the top's DEF: final-lane fills it once the top
# has one, and final-top otherwise.
final-lane: $(LANE_FINAL)/skua_lane.def $(LANE_FINAL)/skua_lane.gds \
    $(if $(wildcard $(TOP_FINAL)/skua_ldm.def),$(LANE_FINAL)/skua_lane_filled.gds)
views-lane: $(LANE_FINAL)/skua_lane.lef $(LANE_FINAL)/skua_lane_slow.lib $(LANE_FINAL)/skua_lane_typ.lib \
    $(LANE_FINAL)/skua_lane_fast.lib
floorplan-top: $(TOP_FLOORPLAN)/skua_ldm_pdn.def
place-top: $(TOP_PLACE)/skua_ldm_placed.v
cts-top: $(TOP_CTS)/skua_ldm_cts.def
decap-top: $(TOP_DECAP)/skua_ldm_decap.def
global-top: $(TOP_ROUTE)/skua_ldm_global.def
route-top: $(TOP_ROUTE)/skua_ldm_routed.def
eco-top: $(TOP_ECO)/skua_ldm_eco.def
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
