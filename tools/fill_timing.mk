# FILL TIMING ESTIMATE
# The sign-off extraction reads the database, which holds no fill. Each
# level is extracted by laypnr with and without its own metal fill as
# grounded shapes, each net's difference is added to the sign-off SPEF of
# every corner, and the top is timed flat with the partition linked in, on
# both sets of files. The partition's fill lies in its own cell, so its nets
# take the partition's difference and the top's nets the top's.
FILL_TIMING_DIR        = $(CHECKS_DIR)/fill_timing
CHECK_LANE_FILLED_GDS ?= build/skua_lane/final/skua_lane_filled.gds
CHECK_TOP_FILLED_GDS  ?= build/skua_ldm/final/skua_ldm_filled.gds
FILL_TIMING_PNR        = laypnr -exit -no_splash -threads 3
FILL_TIMING_KIT_LEFS   = $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                         $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                         $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef

.PHONY: check-fill-timing

# fill_extraction LEVEL,DEF,GDS,LEFS: boxes, then extraction without and with fill
define fill_extraction
	@base=$(FILL_TIMING_DIR)/$(1); \
	  timeout $(CHECK_TIMEOUT) $(CHECK_PYTHON) scripts/fill_rc/fill_boxes.py $(3) --top $(1) --out $$base.boxes \
	    > $$base.boxes.log 2>&1 || { cat $$base.boxes.log; echo "FAIL fill_timing: fill boxes of $(1)"; exit 1; }; \
	  tail -n 1 $$base.boxes.log; \
	  for side in base fill; do \
	    boxes=$$( [ $$side = fill ] && echo $$base.boxes ); \
	    DEF=$(2) LEFS="$(4)" SPEF=$$base.$$side.spef FILL_BOXES=$$boxes \
	      timeout $(CHECK_TIMEOUT) $(FILL_TIMING_PNR) scripts/fill_rc/extract.tcl > $$base.$$side.log 2>&1; \
	    grep -q '^pass fill extraction' $$base.$$side.log \
	      || { tail -n 5 $$base.$$side.log; echo "FAIL fill_timing: extraction of $(1) ($$side)"; exit 1; }; \
	  done; \
	  spefs=; outs=; \
	  for corner in $(CHECK_CORNERS); do \
	    name=$${corner#*:}; spefs="$$spefs $(subst %,$$name,$(5))"; outs="$$outs $$base.$$name.spef"; \
	  done; \
	  python3 scripts/fill_rc/spef_fill.py --base $$base.base.spef --fill $$base.fill.spef --signoff $$spefs --out $$outs \
	    --nets '*clk*' --report $$base.added.txt > $$base.added.log 2>&1 \
	    || { cat $$base.added.log; echo "FAIL fill_timing: added capacitance of $(1)"; exit 1; }; \
	  head -n 1 $$base.added.txt
endef

check-fill-timing:
	@test -n "$(CHECK_PYTHON)" || { echo "checks: no Python with the klayout module is set (CHECK_PYTHON)"; exit 1; }
	@rm -rf $(FILL_TIMING_DIR) && mkdir -p $(FILL_TIMING_DIR)
	$(call fill_extraction,skua_lane,$(CHECK_LANE_DEF),$(CHECK_LANE_FILLED_GDS),$(FILL_TIMING_KIT_LEFS),$(CHECK_LANE_SPEF))
	$(call fill_extraction,skua_ldm,$(CHECK_TOP_DEF),$(CHECK_TOP_FILLED_GDS),$(FILL_TIMING_KIT_LEFS) $(CHECK_PARTITION_LEF),$(CHECK_TOP_SPEF))
	@for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    role=$${corner%%:*}; name=$${corner#*:}; \
	    for side in base fill; do \
	      if [ $$side = base ]; then top=$(subst %,$$name,$(CHECK_TOP_SPEF)); lane=$(subst %,$$name,$(CHECK_LANE_SPEF)); \
	      else top=$(FILL_TIMING_DIR)/skua_ldm.$$name.spef; lane=$(FILL_TIMING_DIR)/skua_lane.$$name.spef; fi; \
	      for script in flat_timing:checks/flat_timing.tcl:rpt clock_arrival:fill_rc/clock_arrival.tcl:arrival; do \
	        file=$$(echo $$script | cut -d: -f2); suffix=$${script##*:}; base=$(FILL_TIMING_DIR)/$${side}_$${mode}_$$role; \
	        TOP_NETLIST=$(CHECK_TOP_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST) TOP_SPEF=$$top LANE_SPEF=$$lane \
	        MODE=$$mode CORNER=$$role CLOCK_TREE=$(CHECK_CLOCK_TREE) REPORT=$$base.$$suffix \
	          timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/$$file > $$base.$$suffix.log 2>&1; \
	        test -s $$base.$$suffix || { tail -n 5 $$base.$$suffix.log; echo "FAIL fill_timing: no report from $$file ($$side $$mode $$role)"; exit 1; }; \
	      done; \
	    done; \
	  done; \
	done
	@python3 scripts/fill_rc/summary.py --dir $(FILL_TIMING_DIR) --modes $(CHECK_MODES) \
	  --corners $(foreach corner,$(CHECK_CORNERS),$(firstword $(subst :, ,$(corner))))
