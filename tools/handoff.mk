# HAND-OFF VIEWS
# The views of both levels for chip integration, built into HANDOFF_DIR from
# whatever the final layouts and the sign-off runs hold at the time. Nothing
# is rebuilt: a missing input stops the target before anything is written.
# Every laypnr session takes three threads, one session at a time.
HANDOFF_DIR       ?= build/handoff
HANDOFF_WORK       = $(HANDOFF_DIR)/work
HANDOFF_LANE      ?= build/skua_lane/final
HANDOFF_TOP       ?= build/skua_ldm/final
HANDOFF_LANE_GDS  ?= $(HANDOFF_LANE)/skua_lane_filled.gds
HANDOFF_TOP_GDS   ?= $(HANDOFF_TOP)/skua_ldm_filled.gds
HANDOFF_SIGNOFF   ?= build/signoff
HANDOFF_PARTITION_VIEWS ?= $(HANDOFF_LANE)
HANDOFF_PNR        = laypnr -exit -no_splash -threads 3
HANDOFF_PYTHON    ?= python3
HANDOFF_TIMEOUT    = 3600
HANDOFF_CORNERS    = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_MODES      = func shift
HANDOFF_LEVELS     = skua_lane skua_ldm

# The grid's top layer of each level, where the abstract must have its
# supply pins, as the level's grid script names it.
handoff_grid_layer = $(shell sed -n 's/^define_pdn_grid -name core .*-pins \([A-Za-z0-9]*\).*/\1/p' flow/$(1)/pdn.tcl)

HANDOFF_CORNER_NAMES = $(foreach corner,$(HANDOFF_CORNERS),$(word 2,$(subst :, ,$(corner))))
HANDOFF_INPUTS = $(HANDOFF_LANE)/skua_lane.def $(HANDOFF_LANE_GDS) $(HANDOFF_LANE)/skua_lane.lef \
                 $(HANDOFF_LANE)/skua_lane_slow.lib $(HANDOFF_LANE)/skua_lane_typ.lib $(HANDOFF_LANE)/skua_lane_fast.lib \
                 $(HANDOFF_TOP)/skua_ldm.def $(HANDOFF_TOP_GDS) \
                 $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SIGNOFF)/$(level)/report.json \
                   $(HANDOFF_SIGNOFF)/$(level)/layout/final.v \
                   $(foreach name,$(HANDOFF_CORNER_NAMES),$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(name).spef) \
                   constraints/$(level)_func.sdc constraints/$(level)_shift.sdc flow/$(level)/pdn.tcl)

# handoff_session LOG,SCRIPT,SETTINGS: one laypnr session; its pass line, or
# the end of its log and a failure
handoff_session = $(3) timeout $(HANDOFF_TIMEOUT) $(HANDOFF_PNR) $(2) > $(1) 2>&1 \
  || { status=$$?; tail -n 20 $(1); echo "handoff: FAIL, $(2) ended with status $$status, see $(1)"; exit 1; }; \
  grep -h '^pass ' $(1) || { echo "handoff: FAIL, $(2) ended without a pass line, see $(1)"; exit 1; }

.PHONY: handoff handoff-inputs handoff-copies handoff-netlists handoff-liberty handoff-model-check \
        handoff-trunks handoff-manifest

handoff:
	@$(MAKE) --no-print-directory handoff-inputs
	@rm -rf $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS) trunks work model_check.txt MANIFEST.txt)
	@mkdir -p $(HANDOFF_WORK)
	@run=handoff-$$(date -u +%Y%m%dT%H%M%SZ); echo "handoff: run $$run into $(HANDOFF_DIR)"; \
	  for stage in copies netlists liberty model-check trunks manifest; do \
	    $(MAKE) --no-print-directory handoff-$$stage HANDOFF_RUN=$$run || exit 1; \
	  done

handoff-inputs:
	@missing=0; \
	  for input in $(HANDOFF_INPUTS); do \
	    test -s $$input || { echo "handoff: input $$input is missing or empty"; missing=1; }; \
	  done; \
	  for level in $(HANDOFF_LEVELS); do \
	    layer=$$(sed -n 's/^define_pdn_grid -name core .*-pins \([A-Za-z0-9]*\).*/\1/p' flow/$$level/pdn.tcl); \
	    test -n "$$layer" || { echo "handoff: flow/$$level/pdn.tcl names no top layer of its core grid"; missing=1; }; \
	  done; \
	  if [ $$missing -ne 0 ]; then echo "handoff: FAIL, inputs missing"; exit 1; fi; \
	  echo "handoff: every input is there"

# GDS under the level's name, the partition's abstract, the sign-off
# parasitics and both modes' SDC with the files that they source.
handoff-copies:
	@for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(foreach kind,gds lef liberty netlist spef sdc,$(HANDOFF_DIR)/$$level/$(kind)); \
	done
	@cp $(HANDOFF_LANE_GDS) $(HANDOFF_DIR)/skua_lane/gds/skua_lane.gds
	@cp $(HANDOFF_TOP_GDS) $(HANDOFF_DIR)/skua_ldm/gds/skua_ldm.gds
	@cp $(HANDOFF_LANE)/skua_lane.lef $(HANDOFF_DIR)/skua_lane/lef/
	@for level in $(HANDOFF_LEVELS); do \
	  for spef in $(HANDOFF_SIGNOFF)/$$level/parasitics/*.spef; do \
	    cp $$spef $(HANDOFF_DIR)/$$level/spef/$${level}_$$(basename $$spef) || exit 1; \
	  done; \
	  for name in $(HANDOFF_CORNER_NAMES); do \
	    test -s $(HANDOFF_DIR)/$$level/spef/$${level}_$$name.spef \
	      || { echo "handoff: FAIL, no $$name parasitics of $$level"; exit 1; }; \
	  done; \
	  $(HANDOFF_PYTHON) scripts/handoff/copy_sdc.py --out $(HANDOFF_DIR)/$$level/sdc \
	    constraints/$${level}_func.sdc constraints/$${level}_shift.sdc > $(HANDOFF_WORK)/sdc_$$level.log \
	    || { cat $(HANDOFF_WORK)/sdc_$$level.log; exit 1; }; \
	done
	@echo "handoff: GDS, partition abstract, parasitics and SDC copied"

# Netlists with and without the physical-only cells, the top's abstract, and
# a read of each copied shift SDC. The abstracts are checked against their
# layouts, with the supply pins on the grid's top layer.
handoff-netlists:
	@$(call handoff_session,$(HANDOFF_WORK)/netlists_skua_lane.log,scripts/handoff/netlists.tcl,\
	  LEVEL=skua_lane DEF=$(HANDOFF_LANE)/skua_lane.def SHIFT_SDC=$(HANDOFF_DIR)/skua_lane/sdc/skua_lane_shift.sdc \
	  LOGICAL=$(HANDOFF_DIR)/skua_lane/netlist/skua_lane.v PHYSICAL=$(HANDOFF_DIR)/skua_lane/netlist/skua_lane_physical.v)
	@$(call handoff_session,$(HANDOFF_WORK)/netlists_skua_ldm.log,scripts/handoff/netlists.tcl,\
	  LEVEL=skua_ldm DEF=$(HANDOFF_TOP)/skua_ldm.def SHIFT_SDC=$(HANDOFF_DIR)/skua_ldm/sdc/skua_ldm_shift.sdc \
	  PARTITION_LEF=$(HANDOFF_LANE)/skua_lane.lef PARTITION_LIB=$(HANDOFF_LANE)/skua_lane_slow.lib \
	  LOGICAL=$(HANDOFF_DIR)/skua_ldm/netlist/skua_ldm.v PHYSICAL=$(HANDOFF_DIR)/skua_ldm/netlist/skua_ldm_physical.v \
	  ABSTRACT=$(HANDOFF_DIR)/skua_ldm/lef/skua_ldm.lef)
	@grep -h '^netlists ' $(HANDOFF_WORK)/netlists_*.log
	@$(HANDOFF_PYTHON) scripts/handoff/check_lef.py $(HANDOFF_DIR)/skua_lane/lef/skua_lane.lef --macro skua_lane \
	  --def $(HANDOFF_LANE)/skua_lane.def --supply-layer $(call handoff_grid_layer,skua_lane)
	@$(HANDOFF_PYTHON) scripts/handoff/check_lef.py $(HANDOFF_DIR)/skua_ldm/lef/skua_ldm.lef --macro skua_ldm \
	  --def $(HANDOFF_TOP)/skua_ldm.def --supply-layer $(call handoff_grid_layer,skua_ldm)

# One session for each level, mode and corner. The top's func models take
# the partition's view of the same corner from HANDOFF_PARTITION_VIEWS, its
# shift models the partition's shift models of this run, which the loop
# writes first.
handoff-liberty:
	@for level in $(HANDOFF_LEVELS); do \
	  notes=""; \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      role=$${corner%%:*}; name=$${corner#*:}; model=$${level}_$${mode}_$$role; \
	      if [ $$level = skua_ldm ]; then \
	        def=$(HANDOFF_TOP)/skua_ldm.def; \
	        if [ $$mode = func ]; then view=$(HANDOFF_PARTITION_VIEWS)/skua_lane_$$role.lib; \
	        else view=$(HANDOFF_DIR)/skua_lane/liberty/skua_lane_$${mode}_$$role.lib; fi; \
	        partition="PARTITION_LEF=$(HANDOFF_LANE)/skua_lane.lef PARTITION_LIB=$$view"; \
	      else \
	        def=$(HANDOFF_LANE)/skua_lane.def; partition=""; \
	      fi; \
	      $(call handoff_session,$(HANDOFF_WORK)/liberty_$$model.log,scripts/handoff/liberty.tcl,\
	        env $$partition LEVEL=$$level MODE=$$mode CORNER=$$role DEF=$$def \
	        SPEF=$(HANDOFF_SIGNOFF)/$$level/parasitics/$$name.spef SDC=$(HANDOFF_DIR)/$$level/sdc/$${level}_$$mode.sdc \
	        LIBERTY=$(HANDOFF_DIR)/$$level/liberty/$$model.lib NOTE=$(HANDOFF_WORK)/liberty_$$model.txt); \
	      notes="$$notes $(HANDOFF_WORK)/liberty_$$model.txt"; \
	    done; \
	  done; \
	  $(HANDOFF_PYTHON) scripts/handoff/liberty_readme.py --level $$level $$([ $$level = skua_ldm ] && echo --top) \
	    $$notes -o $(HANDOFF_DIR)/$$level/liberty/README || exit 1; \
	done

# The top's model of each mode against flat timing of the top with the four
# partition netlists linked in, at each corner.
handoff-model-check:
	@tables=""; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    role=$${corner%%:*}; name=$${corner#*:}; sdc=$(HANDOFF_DIR)/skua_ldm/sdc/skua_ldm_$$mode.sdc; \
	    $(call handoff_session,$(HANDOFF_WORK)/model_check_flat_$${mode}_$$role.log,scripts/handoff/model_check.tcl,\
	      SIDE=flat MODE=$$mode CORNER=$$role SDC=$$sdc \
	      TOP_NETLIST=$(HANDOFF_SIGNOFF)/skua_ldm/layout/final.v LANE_NETLIST=$(HANDOFF_SIGNOFF)/skua_lane/layout/final.v \
	      TOP_SPEF=$(HANDOFF_SIGNOFF)/skua_ldm/parasitics/$$name.spef LANE_SPEF=$(HANDOFF_SIGNOFF)/skua_lane/parasitics/$$name.spef \
	      TABLE=$(HANDOFF_WORK)/model_check_flat_$${mode}_$$role.tsv); \
	    $(call handoff_session,$(HANDOFF_WORK)/model_check_model_$${mode}_$$role.log,scripts/handoff/model_check.tcl,\
	      SIDE=model MODE=$$mode CORNER=$$role SDC=$$sdc \
	      MODEL=$(HANDOFF_DIR)/skua_ldm/liberty/skua_ldm_$${mode}_$$role.lib NETLIST=$(HANDOFF_DIR)/skua_ldm/netlist/skua_ldm.v \
	      TABLE=$(HANDOFF_WORK)/model_check_model_$${mode}_$$role.tsv); \
	    tables="$$tables --corner $$mode:$$role:$(HANDOFF_WORK)/model_check_flat_$${mode}_$$role.tsv:$(HANDOFF_WORK)/model_check_model_$${mode}_$$role.tsv"; \
	  done; \
	done; \
	$(HANDOFF_PYTHON) scripts/handoff/model_check.py $$tables --title "skua_ldm timing model against flat timing" \
	  -o $(HANDOFF_DIR)/model_check.txt

# Every wire of the clock trunks, listed by the trunk check. The top's
# trunk fails that check today, so its verdict is shown and the list kept;
# a run that ends without both is a failure.
handoff-trunks:
	@mkdir -p $(HANDOFF_DIR)/trunks
	@for level in $(HANDOFF_LEVELS); do \
	  rm -f $(HANDOFF_DIR)/trunks/$$level.csv; \
	  if [ $$level = skua_ldm ]; then def=$(HANDOFF_TOP)/skua_ldm.def; else def=$(HANDOFF_LANE)/skua_lane.def; fi; \
	  log=$(HANDOFF_WORK)/trunks_$$level.log; \
	  LEVEL=$$level DEF=$$def PARTITION_LEF=$(HANDOFF_LANE)/skua_lane.lef REPORT=$(HANDOFF_WORK)/trunks_$$level.rpt \
	    SEGMENTS=$(HANDOFF_DIR)/trunks/$$level.csv timeout $(HANDOFF_TIMEOUT) $(HANDOFF_PNR) scripts/checks/clock_trunks.tcl \
	    > $$log 2>&1; status=$$?; \
	  verdict=$$(grep -hE '^(pass|FAIL) clock_trunks' $$log | tail -n 1); \
	  case "$$status $${verdict%% *}" in "0 pass"|"1 FAIL") ended=1;; *) ended=0;; esac; \
	  if [ $$ended -eq 1 ] && [ -s $(HANDOFF_DIR)/trunks/$$level.csv ]; then \
	    echo "handoff: $$(grep -h '^segments: ' $$log), check verdict: $$verdict"; \
	  else \
	    tail -n 20 $$log; echo "handoff: FAIL, no trunk list for $$level (status $$status), see $$log"; exit 1; \
	  fi; \
	done

handoff-manifest:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: FAIL, HANDOFF_RUN is not set"; exit 1; }
	@$(HANDOFF_PYTHON) -B scripts/handoff/manifest.py --root $(HANDOFF_DIR) --exclude work --run $(HANDOFF_RUN) \
	  $(foreach file,$(HANDOFF_LANE_GDS) $(HANDOFF_TOP_GDS) $(HANDOFF_LANE)/skua_lane.lef \
	    $(wildcard $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SIGNOFF)/$(level)/parasitics/*.spef)) \
	    $(wildcard constraints/*.sdc),--source $(file)) \
	  $(foreach level,$(HANDOFF_LEVELS),--signoff $(HANDOFF_SIGNOFF)/$(level)/report.json) \
	  --made-by '*/liberty/*.lib=scripts/handoff/liberty.tcl' --made-by '*/liberty/README=scripts/handoff/liberty_readme.py' \
	  --made-by '*/netlist/*=scripts/handoff/netlists.tcl' \
	  --made-by 'skua_ldm/lef/skua_ldm.lef=scripts/handoff/netlists.tcl' \
	  --made-by 'trunks/*=scripts/checks/clock_trunks.tcl' \
	  --made-by 'model_check.txt=scripts/handoff/model_check.tcl and model_check.py' \
	  $(foreach mode,$(HANDOFF_MODES),--mode '*_$(mode)_*.lib=$(mode)' --mode '*_$(mode).sdc=$(mode)') \
	  --note "Sign-off reads the SDC files from the project's root (constraints/). The copies in */sdc read the same way from their own folder." \
	  --note "Timing models: one for each level, mode (func or shift) and corner, with the conditions of each in */liberty/README. Model check (model_check.txt): $$(tail -n 1 $(HANDOFF_DIR)/model_check.txt | sed 's/^model check: //')." \
	  -o $(HANDOFF_DIR)/MANIFEST.txt
