# METAL-ONLY ECO
# A gate-level patch (ECO_PATCH, a script of edits in the form of
# flow/lib/eco_edits.tcl) on the rebuilt top. The stage starts only after
# both levels' base layers have been compared with their committed digests
# (BASE_LANE_DIGEST, BASE_TOP_DIGEST of mk/base.mk). The edits reconnect
# spares, the changed nets are routed with every other wire held and spliced
# in, and the final checks, netlists, GDS merge and metal fill follow as for
# the top. Release 1.4 used it with the lane mask's edits; the head has no
# patch, so eco-layout stops until one is named.
ECO_TOP      = build/skua_ldm_eco
ECO_EDIT     = $(ECO_TOP)/edit
ECO_FINAL    = $(ECO_TOP)/final
ECO_PATCH   ?=
ECO_FLOW     = flow/lib/eco_edits.tcl flow/skua_ldm/eco_metal.tcl
ECO_SHUT     = $(ECO_EDIT)/shut_spares.txt
ECO_ENV      = LANE_VIEWS=$(TOP_LANE_VIEWS) ECO_EDITS=$(ECO_PATCH) ECO_DIR=$(ECO_EDIT) ECO_SHUT=$(ECO_SHUT)

.PHONY: eco-layout

# Both levels' rebuilt base against the committed digests: a difference
# stops the build here.
$(ECO_TOP)/base.ok: $(TOP_FINAL)/skua_ldm_filled.gds $(LANE_FINAL)/skua_lane_filled.gds \
    $(TOP_FINAL)/skua_ldm.def $(LANE_FINAL)/skua_lane.def $(BASE_LANE_DIGEST) $(BASE_TOP_DIGEST)
	@test -n "$(ECO_PATCH)" || { echo "eco: no patch is named (ECO_PATCH)"; exit 1; }
	@mkdir -p $(ECO_TOP)
	@rm -f $@
	@$(MAKE) --no-print-directory check-base-digest || { echo "eco: the rebuilt base differs from its digests"; exit 1; }
	@touch $@

# Spares whose output pin the held wires shut in, from the base's routing
$(ECO_SHUT): $(TOP_FINAL)/skua_ldm.def scripts/spare_access.py $(ECO_TOP)/base.ok
	@mkdir -p $(ECO_EDIT)
	@python3 scripts/spare_access.py --def $(TOP_FINAL)/skua_ldm.def \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef --out $@

$(ECO_EDIT)/edit.sha.check: $(TOP_FINAL)/skua_ldm.def $(TOP_LANE_VIEWS)/skua_lane.lef $(ECO_TOP)/base.ok $(ECO_SHUT) FORCE
	+$(call sign_layout,flow/skua_ldm/eco_metal.tcl,$(TOP_FLOW) $(ECO_FLOW) $(ECO_PATCH) $(ECO_SHUT) $(TOP_KIT_SLOW),\
	  LANE_VIEWS=$(TOP_LANE_VIEWS) ECO_EDITS=$(ECO_PATCH) ECO_SHUT=$(ECO_SHUT))

$(ECO_EDIT)/skua_ldm_edited.def: $(ECO_EDIT)/edit.sha$(DRY)
	$(call run_stage,$(ECO_EDIT)/edit.log,flow/skua_ldm/eco_metal.tcl,$(ECO_ENV))
	@grep -hE '^eco: [0-9]' $(ECO_EDIT)/edit.log

# The changed nets with every other wire held, as for the spares' ties.
$(ECO_FINAL)/skua_ldm.def: $(ECO_EDIT)/skua_ldm_edited.def
	@mkdir -p $(ECO_FINAL)
	@echo "layout: ECO nets, every other wire held"
	@start=$$(date +%s); \
	  DEF_IN=$< DEF_OUT=$(ECO_EDIT)/held_routed.def ROUTE_NETS=$(ECO_EDIT)/eco_nets.txt \
	  SIGNAL_LAYERS=Metal2-Metal5 MACRO_LEFS="$(TOP_LANE_VIEWS)/skua_lane.lef" \
	  $(PNR) -log $(ECO_EDIT)/route_held.log flow/lib/route_held.tcl > $(ECO_EDIT)/route_held.out 2>&1 \
	    || { tail -n 30 $(ECO_EDIT)/route_held.out; echo "layout: held routing of the ECO failed"; exit 1; }; \
	  echo "layout: held routing took $$(( $$(date +%s) - start )) s"
	@grep -hE '^route held' $(ECO_EDIT)/route_held.log
	@python3 scripts/splice_nets.py --base $< --routed $(ECO_EDIT)/held_routed.def \
	  --nets $(ECO_EDIT)/eco_nets.txt --out $@

$(ECO_FINAL)/skua_ldm.v: $(ECO_FINAL)/skua_ldm.def
	$(call run_stage,$(ECO_FINAL)/final.log,flow/skua_ldm/eco_final.tcl,\
	  LANE_VIEWS=$(TOP_LANE_VIEWS) SDC_FILE=$(TOP_PNR_SDC) ECO_DIR=$(ECO_FINAL))

$(ECO_EDIT)/skua_ldm_edited.def $(ECO_FINAL)/skua_ldm.def $(ECO_FINAL)/skua_ldm.v \
    $(ECO_EDIT)/edit.sha.check: private PNR_THREADS = $(SPARE_THREADS)

$(ECO_FINAL)/skua_ldm.gds: $(ECO_FINAL)/skua_ldm.v $(TOP_LANE_VIEWS)/skua_lane_filled.gds
	@echo "layout: GDS merge of the patched top"
	@rm -f $@
	@$(or $(PYTHON_EXE),python3) scripts/merge_top_gds.py --def $(ECO_FINAL)/skua_ldm.def --out $@ \
	  --block $(TOP_LANE_VIEWS)/skua_lane.lef $(TOP_LANE_VIEWS)/skua_lane_filled.gds > $(ECO_FINAL)/merge_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_FINAL)/merge_gds.log; exit 1; }
	@tail -n 2 $(ECO_FINAL)/merge_gds.log

$(ECO_FINAL)/skua_ldm_filled.gds: $(ECO_FINAL)/skua_ldm.gds
	$(call fill_gds,$(ECO_FINAL),--gds $(ECO_FINAL)/skua_ldm.gds --def $(ECO_FINAL)/skua_ldm.def --blocks skua_lane)

eco-layout: $(ECO_FINAL)/skua_ldm_filled.gds
