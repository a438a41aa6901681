# PHASE MINIMUM
# The top's figure for the partition's minimum input delay on the phase word
# (scripts/budgets/min_delays.py), on both levels' sign-off netlists and
# extractions, at the fast and slow corners, aged and fresh, in both modes.
# The partition's session reads a scratch copy of its SDC with every minimum
# at 0, beside copies of the files that it sources. Each case fails under the
# SDC's 0.20 ns.
MINIMUM_DIR     ?= $(CHECKS_DIR)/phase_minimum
MINIMUM_PORTS    = phase_rf phase_bucket
MINIMUM_DELAY   ?= 0.20
MINIMUM_CORNERS  = slow:slow_1p08V_125C fast:fast_1p32V_m40C

.PHONY: check-phase-minimum

check-phase-minimum:
	@test -n "$(CHECK_STA)" || { echo "checks: no timing engine is set (CHECK_STA)"; exit 1; }
	@rm -rf $(MINIMUM_DIR) && mkdir -p $(MINIMUM_DIR)
	@cp constraints/derates.sdc constraints/design_rules.sdc $(MINIMUM_DIR)/
	@failed=0; base=$(MINIMUM_DIR); \
	for mode in func shift; do \
	  sed 's/-min [0-9][0-9.]*/-min 0.0/' constraints/skua_lane_$$mode.sdc > $$base/skua_lane_$$mode.sdc; \
	  for corner in $(MINIMUM_CORNERS); do \
	    role=$${corner%%:*}; name=$${corner#*:}; \
	    for fresh in 0 1; do \
	      case=$${mode}_$${role}_$$( [ $$fresh = 1 ] && echo fresh || echo aged ); \
	      for level in flat lane; do \
	        env PROJECT=$(CURDIR) LEVEL=$$level MODE=$$mode CORNER=$$role EDGE=early FRESH=$$fresh \
	          TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(subst %,$$name,$(CHECK_TOP_SPEF)) \
	          LANE_NETLIST=$(CHECK_LANE_NETLIST) LANE_SPEF=$(subst %,$$name,$(CHECK_LANE_SPEF)) \
	          $$( [ $$level = lane ] && echo LANE_SDC=$$base/skua_lane_$$mode.sdc ) \
	          REPORT=$$base/$${case}_$$level.csv \
	          timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/budgets/port_figures.tcl > $$base/$${case}_$$level.log 2>&1; \
	        status=$$?; $(call verdict,$$base/$${case}_$$level.log,$$status,port_figures $$case $$level); \
	      done; \
	      python3 scripts/budgets/min_delays.py $$base/$${case}_flat.csv $$base/$${case}_lane.csv \
	        --ports $(MINIMUM_PORTS) --minimum $(MINIMUM_DELAY) --label $$case > $$base/$$case.log 2>&1; status=$$?; \
	      cat $$base/$$case.log | grep -v '^\(pass\|FAIL\) '; $(call verdict,$$base/$$case.log,$$status,min_delays $$case); \
	    done; \
	  done; \
	done; \
	exit $$failed
