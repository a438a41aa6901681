# KIT
PDK_ROOT     ?= /opt/pdk
KIT_LIBS      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB      = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_DIR  = $(KIT_LIBS)/sg13g2_sram/lib
TECH_LEF      = $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef

SYNTH_THREADS = 4
EQ_THREADS    = 4
SDC_DIR       = /opt/signoff

# design_list KEY,JSON: a list from a design description, names of objects
# and NAME=VALUE for a map
design_list = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; items = [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else value if isinstance(value, list) else [value]; print(" ".join(i["name"] if isinstance(i, dict) else str(i) for i in items))' $(2) $(1) 2>/dev/null)

# LEVELS
LANE_MODULE   = skua_lane
LANE_JSON     = designs/skua_lane.json
LANE_SDC      = constraints/skua_lane_func.sdc
LANE_SOURCED  = constraints/derates.sdc constraints/design_rules.sdc $(SDC_DIR)/sdc.tcl    # sourced by the SDC
LANE_PARAMS   = $(if $(LOG_SEGMENTS),LOG_SEGMENTS=$(LOG_SEGMENTS))
LANE_BOXES    =
LANE_SYNTH    = build/skua_lane/synth$(if $(LOG_SEGMENTS),/log_segments_$(LOG_SEGMENTS))
LANE_EQ_ROOT  = build/skua_lane/eqcheck$(if $(LOG_SEGMENTS),/log_segments_$(LOG_SEGMENTS))

TOP_MODULE    = skua_ldm
TOP_JSON      = design.json
TOP_SDC       = constraints/skua_ldm_func.sdc
TOP_SOURCED   = $(LANE_SOURCED) constraints/crossings.sdc
TOP_PARAMS    =
TOP_BOXES     = skua_lane
TOP_SYNTH     = build/skua_ldm/synth
TOP_EQ_ROOT   = build/skua_ldm/eqcheck

# Netlist of the placement flow, for equiv-place
PLACED_LANE_NETLIST ?= build/skua_lane/place/skua_lane_placed.v

.PHONY: synth-lane synth-top equiv-lane equiv-top equiv-place

# SYNTHESIS
# A level is synthesized again when its inputs.sha changes, which lists the
# settings, the version and the hash of every file read, the files that the
# SDC sources among them. The design description counts through the lists
# taken from it, so an edit of its other keys redoes nothing.
define synthesis
$(1)_FILES    := $$(call design_list,files,$$($(1)_JSON))
$(1)_INCLUDE  := $$(call design_list,inc,$$($(1)_JSON))
$(1)_DEFINES  := $$(call design_list,defines,$$($(1)_JSON))
$(1)_SRAMS    := $$(filter RM_IHPSG13_%,$$(call design_list,macros,$$($(1)_JSON)))
$(1)_LIBS      = $$(CELL_LIB) $$(foreach sram,$$($(1)_SRAMS),$$(SRAM_LIB_DIR)/$$(sram)_slow_1p08V_125C.lib)
$(1)_NETLIST   = $$($(1)_SYNTH)/$$($(1)_MODULE).v
$(1)_SETTINGS  = top=$$($(1)_MODULE) out=$$($(1)_SYNTH) sdc=$$($(1)_SDC) sdc_dir=$$(SDC_DIR) \
                 lef=$$(TECH_LEF) threads=$$(SYNTH_THREADS) "libs=$$($(1)_LIBS)" \
                 "files=$$($(1)_FILES)" "include=$$($(1)_INCLUDE)" "define=$$($(1)_DEFINES)" \
                 "param=$$($(1)_PARAMS)" "blackbox=$$($(1)_BOXES)"

$$($(1)_SYNTH)/inputs.sha.check: FORCE
	+$$(call sign,tools/synth.tcl $$($(1)_SDC) $$($(1)_SOURCED) $$($(1)_FILES) $$($(1)_LIBS) $$(TECH_LEF),\
	  $$($(1)_SETTINGS),gatesyn --version)

$$($(1)_NETLIST): $$($(1)_SYNTH)/inputs.sha$$(DRY)
	@test -f $$($(1)_JSON) || { echo "$$($(1)_JSON) is missing"; exit 1; }
	@rm -f $$@
	@echo "synthesis of $$(strip $$($(1)_MODULE) $$($(1)_PARAMS)) into $$($(1)_SYNTH)"
	@gatesyn tools/synth.tcl $$($(1)_SETTINGS) > $$($(1)_SYNTH)/synth.log 2>&1 \
	  || { tail -n 40 $$($(1)_SYNTH)/synth.log; echo "synthesis failed, see $$($(1)_SYNTH)/synth.log"; exit 1; }
	@grep -E 'FLOW-04[0-2]|SDC-002|ERROR' $$($(1)_SYNTH)/synth.log | tee $$($(1)_SYNTH)/summary.txt
	@cat $$($(1)_SYNTH)/counts.txt
	@test -s $$@
endef

$(eval $(call synthesis,LANE))
$(eval $(call synthesis,TOP))

synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

# EQUIVALENCE
# eqcheck refuses paths through a link and inputs in its working folder, so it
# runs in the real folder under build/ and reads copies one folder below.
# The stages of the level's synthesis guide it, also for a placed netlist.
# The scan outputs are taken off both sides and scan_en is held at 0, so a
# netlist with stitched chains compares in functional mode.
CHECK_NETLIST ?=

define equivalence
$(1)_CHECKED  = $$(or $$(CHECK_NETLIST),$$($(1)_NETLIST))
$(1)_EQ       = $$($(1)_EQ_ROOT)/$$(basename $$(notdir $$($(1)_CHECKED)))
$(1)_REF_ARGS = --top $$($(1)_MODULE) $$(foreach lib,$$($(1)_LIBS),--lib $$(lib)) \
                $$(foreach dir,$$($(1)_INCLUDE),-I $$(dir)) $$(foreach def,$$($(1)_DEFINES),-D $$(def)) \
                $$(foreach param,$$($(1)_PARAMS),-G $$(param)) $$(foreach box,$$($(1)_BOXES),--blackbox $$(box)) \
                --remove-port scan_out --threads $$(EQ_THREADS)

# Written before the netlist, so its empty recipe only orders it. The
# signature fails on it if it is missing.
$$($(1)_SYNTH)/stages/ladder.txt: $$($(1)_NETLIST)
	+@$$(NOTHING)

$$($(1)_EQ)/inputs.sha.check: $$($(1)_NETLIST) $$($(1)_CHECKED) $$($(1)_SYNTH)/stages/ladder.txt FORCE
	+$$(call sign,tools/eqcheck/$$($(1)_MODULE).yaml tools/eqcheck/drop_outputs.py $$($(1)_FILES) $$($(1)_LIBS),\
	  $$($(1)_REF_ARGS),gatesyn --version; eqcheck --version)

$$($(1)_EQ)/passed: $$($(1)_EQ)/inputs.sha$$(DRY)
	@rm -f $$@
	@rm -rf $$($(1)_EQ)/in && mkdir -p $$($(1)_EQ)/in
	@echo "equivalence of $$($(1)_CHECKED) against the RTL in $$($(1)_EQ)"
	@gatesyn ref $$($(1)_REF_ARGS) --findings $$($(1)_EQ)/in/findings.txt -o $$($(1)_EQ)/in/ref.v \
	  $$($(1)_FILES) > $$($(1)_EQ)/ref.log 2>&1 || { tail -n 20 $$($(1)_EQ)/ref.log; exit 1; }
	@python3 tools/eqcheck/drop_outputs.py -o $$($(1)_EQ)/in/net.v $$($(1)_CHECKED) $$($(1)_MODULE) scan_out
	@cp -r $$($(1)_SYNTH)/stages $$($(1)_EQ)/in/stages
	@sed -e "s|@LIBERTY@|$$(foreach lib,$$($(1)_LIBS),'$$(lib)',)|; s|,]|]|" \
	  tools/eqcheck/$$($(1)_MODULE).yaml > $$($(1)_EQ)/job.yaml
	@cd "$$$$(realpath $$($(1)_EQ))" && { \
	  start=$$$$(date +%s); status=0; \
	  eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$$$?; \
	  echo "$$$$(( $$$$(date +%s) - start )) s, exit $$$$status" > time.txt; \
	  grep -h 'Verdict' eqcheck.log; cat time.txt; test $$$$status -eq 0; }
	@touch $$@
endef

$(eval $(call equivalence,LANE))
$(eval $(call equivalence,TOP))

equiv-lane: $(LANE_EQ)/passed
equiv-top: $(TOP_EQ)/passed

equiv-place:
	@$(MAKE) --no-print-directory equiv-lane CHECK_NETLIST=$(PLACED_LANE_NETLIST)
