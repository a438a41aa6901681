# CHECKS
# The timing engine of the project's own checks is laypnr, which reads
# OpenROAD's Tcl. Scan shift and the four-state reset run in poppy with the
# kit's cell and SRAM models.
CHECK_STA      = laypnr -exit -no_splash -threads 3
CHECK_SIM      = poppy sim --threads 3
CHECK_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS   = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
                 $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECK_LIBERTY  = --liberty $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 --liberty $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
                 --liberty $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: check-scan check-scan-lane check-scan-top check-reset-x

# SCAN SHIFT
# The chains are traced in each level's final netlist and shifted in the
# netlist itself, zero-delay (-nospecify), with scan_en and scan_mode high
# and both resets released. A level passes when poppy exits 0 and the log
# ends with SCAN PASS.
SCAN_LANE_NETLISTS = $(CHECK_LANE_NETLIST)
SCAN_LANE_PORTS    = --top skua_lane --clock clk_core --set scan_en=1 --set rst_core_n=1
SCAN_TOP_NETLISTS  = $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
SCAN_TOP_PORTS     = --top skua_ldm --clock clk_core --clock clk_link \
                     --set scan_en=1 --set scan_mode=1 --set rst_core_n=1 --set rst_link_n=1

# scan_shift LEVEL,NETLISTS,PORTS: trace and shift one level
define scan_shift
	@base=$(CHECKS_DIR)/scan/$(1); \
	python3 scripts/checks/scan_chains.py $(2) $(3) $(CHECK_LIBERTY) --chains $$base.chains \
	  --testbench $$base.sv > $$base.trace.log 2>&1 || { cat $$base.trace.log; exit 1; }; \
	cat $$base.trace.log; \
	timeout $(CHECK_TIMEOUT) $(CHECK_SIM) -nospecify --top scan_shift_tb $$base.sv $(2) $(CHECK_MODELS) \
	  < /dev/null > $$base.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$base.log)" = "SCAN PASS: $$(grep -c '^chain' $$base.chains) chains" ]; then \
	  echo "pass scan $(1): $$(tail -n 1 $$base.log)"; \
	else \
	  grep -E '^chain [0-9]+: .* [1-9][0-9]* wrong|SCAN FAIL|rror' $$base.log | head -n 12; \
	  echo "FAIL scan $(1): poppy ended with status $$status, see $$base.log"; exit 1; \
	fi
endef

check-scan: check-scan-lane check-scan-top

check-scan-lane:
	@mkdir -p $(CHECKS_DIR)/scan
	$(call scan_shift,skua_lane,$(SCAN_LANE_NETLISTS),$(SCAN_LANE_PORTS))

check-scan-top:
	@mkdir -p $(CHECKS_DIR)/scan
	$(call scan_shift,skua_ldm,$(SCAN_TOP_NETLISTS),$(SCAN_TOP_PORTS))

# FOUR-STATE RESET
# The RTL top from unknown state: the control outputs are sampled on every
# clock edge from four link cycles into reset onwards and must never be X.
RESET_X_DIR   = $(CHECKS_DIR)/reset_x
CHECK_DESIGN ?= design.json

check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	@{ python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(CHECK_DESIGN) \
	   && for model in $(CHECK_MODELS); do echo $$model; done; } > $(RESET_X_DIR)/files.f
	@timeout $(CHECK_TIMEOUT) $(CHECK_SIM) -f $(RESET_X_DIR)/files.f scripts/checks/reset_x_tb.sv +define+FUNCTIONAL \
	  --top reset_x_tb --seed 1 < /dev/null > $(RESET_X_DIR)/run.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(RESET_X_DIR)/run.log)" = "RESET X PASS" ]; then \
	    echo "pass reset_x: $$(grep '^reset_x:' $(RESET_X_DIR)/run.log)"; \
	  else \
	    grep -E 'link_ro_valid|reset_x:|rror' $(RESET_X_DIR)/run.log | head -n 8; \
	    echo "FAIL reset_x: poppy ended with status $$status, see $(RESET_X_DIR)/run.log"; exit 1; \
	  fi
