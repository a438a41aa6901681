# HAND-OFF VIEWS
# The views of both levels for chip integration, built into HANDOFF_DIR from
# whatever the final layouts and the sign-off runs hold at the time. Nothing
# is rebuilt: a missing input stops the target before anything is written.
# Every laypnr session takes three threads, one session at a time.
HANDOFF_DIR       ?= build/handoff
HANDOFF_WORK       = $(HANDOFF_DIR)/work
HANDOFF_LANE      ?= build/skua_lane/final
HANDOFF_TOP       ?= build/skua_ldm/final
HANDOFF_SIGNOFF   ?= build/signoff
HANDOFF_PARTITION_VIEWS ?= $(HANDOFF_LANE)
HANDOFF_PNR        = laypnr -exit -no_splash -threads 3
HANDOFF_PYTHON    ?= python3
HANDOFF_TIMEOUT    = 3600
HANDOFF_CORNERS    = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_LEVELS     = skua_lane skua_ldm

# The grid's top layer of each level, where the abstract must have its
# supply pins, as the level's grid script names it.
handoff_grid_layer = $(shell sed -n 's/^define_pdn_grid -name core .*-pins \([A-Za-z0-9]*\).*/\1/p' flow/$(1)/pdn.tcl)

HANDOFF_CORNER_NAMES = $(foreach corner,$(HANDOFF_CORNERS),$(word 2,$(subst :, ,$(corner))))
HANDOFF_INPUTS = $(HANDOFF_LANE)/skua_lane.def $(HANDOFF_LANE)/skua_lane.gds $(HANDOFF_LANE)/skua_lane.lef \
                 $(HANDOFF_LANE)/skua_lane_slow.lib $(HANDOFF_LANE)/skua_lane_typ.lib $(HANDOFF_LANE)/skua_lane_fast.lib \
                 $(HANDOFF_TOP)/skua_ldm.def $(HANDOFF_TOP)/skua_ldm.gds \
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

# GDS, the partition's abstract, the sign-off parasitics and both modes' SDC
# with the files that they source.
handoff-copies:
	@for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(foreach kind,gds lef liberty netlist spef sdc,$(HANDOFF_DIR)/$$level/$(kind)); \
	done
	@cp $(HANDOFF_LANE)/skua_lane.gds $(HANDOFF_DIR)/skua_lane/gds/
	@cp $(HANDOFF_TOP)/skua_ldm.gds $(HANDOFF_DIR)/skua_ldm/gds/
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

# One session for each level and corner, the top's with the partition's
# view of the same corner from HANDOFF_PARTITION_VIEWS. The partition's final
# views carry no derates, so the top's model is optimistic on port paths that
# end inside a partition. The partition's models of this run carry them, and
# the loop writes them first.
handoff-liberty:
	@for level in $(HANDOFF_LEVELS); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    role=$${corner%%:*}; name=$${corner#*:}; \
	    if [ $$level = skua_ldm ]; then \
	      def=$(HANDOFF_TOP)/skua_ldm.def; partition="PARTITION_LEF=$(HANDOFF_LANE)/skua_lane.lef PARTITION_LIB=$(HANDOFF_PARTITION_VIEWS)/skua_lane_$$role.lib"; \
	    else \
	      def=$(HANDOFF_LANE)/skua_lane.def; partition=""; \
	    fi; \
	    $(call handoff_session,$(HANDOFF_WORK)/liberty_$${level}_$$role.log,scripts/handoff/liberty.tcl,\
	      env $$partition LEVEL=$$level CORNER=$$role DEF=$$def \
	      SPEF=$(HANDOFF_SIGNOFF)/$$level/parasitics/$$name.spef SDC=$(HANDOFF_DIR)/$$level/sdc/$${level}_func.sdc \
	      LIBERTY=$(HANDOFF_DIR)/$$level/liberty/$${level}_$$role.lib NOTE=$(HANDOFF_WORK)/liberty_$${level}_$$role.txt); \
	  done; \
	  { echo "Timing models of $$level"; echo; \
	    echo "Each model was written in a session of its own with one corner loaded, from the final layout"; \
	    echo "with the sign-off parasitics. The models carry the derates listed, so none must be applied to"; \
	    echo "their arcs again. A model holds no path exceptions: an input that a false path removes has no"; \
	    echo "arc, and an exception to an output (the false path to scan_out) is not applied, so the"; \
	    echo "integration constraints must give them again."; \
	    if [ $$level = skua_ldm ]; then echo; \
	      echo "The top's model times the partitions by the view named for each corner, whose arcs carry"; \
	      echo "derates only if that view was written with them. ../../model_check.txt compares the model"; \
	      echo "with flat timing of the top and the partitions' netlists."; fi; \
	    for corner in $(HANDOFF_CORNERS); do echo; cat $(HANDOFF_WORK)/liberty_$${level}_$${corner%%:*}.txt || exit 1; done; \
	  } > $(HANDOFF_DIR)/$$level/liberty/README || exit 1; \
	done

# The top's model against flat timing of the top with the four partition
# netlists linked in, at each corner.
handoff-model-check:
	@corners=""; \
	for corner in $(HANDOFF_CORNERS); do \
	  role=$${corner%%:*}; name=$${corner#*:}; \
	  $(call handoff_session,$(HANDOFF_WORK)/model_check_flat_$$role.log,scripts/handoff/model_check.tcl,\
	    SIDE=flat CORNER=$$role SDC=$(HANDOFF_DIR)/skua_ldm/sdc/skua_ldm_func.sdc \
	    TOP_NETLIST=$(HANDOFF_SIGNOFF)/skua_ldm/layout/final.v LANE_NETLIST=$(HANDOFF_SIGNOFF)/skua_lane/layout/final.v \
	    TOP_SPEF=$(HANDOFF_SIGNOFF)/skua_ldm/parasitics/$$name.spef LANE_SPEF=$(HANDOFF_SIGNOFF)/skua_lane/parasitics/$$name.spef \
	    TABLE=$(HANDOFF_WORK)/model_check_flat_$$role.tsv); \
	  $(call handoff_session,$(HANDOFF_WORK)/model_check_model_$$role.log,scripts/handoff/model_check.tcl,\
	    SIDE=model CORNER=$$role SDC=$(HANDOFF_DIR)/skua_ldm/sdc/skua_ldm_func.sdc \
	    MODEL=$(HANDOFF_DIR)/skua_ldm/liberty/skua_ldm_$$role.lib NETLIST=$(HANDOFF_DIR)/skua_ldm/netlist/skua_ldm.v \
	    TABLE=$(HANDOFF_WORK)/model_check_model_$$role.tsv); \
	  corners="$$corners --corner $$role:$(HANDOFF_WORK)/model_check_flat_$$role.tsv:$(HANDOFF_WORK)/model_check_model_$$role.tsv"; \
	done; \
	$(HANDOFF_PYTHON) scripts/handoff/model_check.py $$corners --title "skua_ldm timing model against flat timing" \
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
	  $(foreach file,$(HANDOFF_LANE)/skua_lane.gds $(HANDOFF_TOP)/skua_ldm.gds $(HANDOFF_LANE)/skua_lane.lef \
	    $(wildcard $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SIGNOFF)/$(level)/parasitics/*.spef)) \
	    $(wildcard constraints/*.sdc),--source $(file)) \
	  $(foreach level,$(HANDOFF_LEVELS),--signoff $(HANDOFF_SIGNOFF)/$(level)/report.json) \
	  --made-by '*/liberty/*=scripts/handoff/liberty.tcl' --made-by '*/netlist/*=scripts/handoff/netlists.tcl' \
	  --made-by 'skua_ldm/lef/skua_ldm.lef=scripts/handoff/netlists.tcl' \
	  --made-by 'trunks/*=scripts/checks/clock_trunks.tcl' \
	  --made-by 'model_check.txt=scripts/handoff/model_check.tcl and model_check.py' \
	  --note "Sign-off reads the SDC files from the project's root (constraints/). The copies in */sdc read the same way from their own folder." \
	  --note "Timing models: the conditions of each are in */liberty/README. Model check (model_check.txt): $$(tail -n 1 $(HANDOFF_DIR)/model_check.txt | sed 's/^model check: //')." \
	  -o $(HANDOFF_DIR)/MANIFEST.txt
