# BENCH
# The top's testbench in poppy, four-state, once for each plusargs entry of
# the design description, with the first clock's period added last as the
# sign-off command does. A run passes when poppy exits 0 and the run's last
# line is BENCH PASS. The SRAM and cell models are read from the kit.

BENCH_JSON    ?= design.json
BENCH_DIR      = build/bench/poppy
BENCH_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS   = $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
                 $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# bench_field KEY: a field of the design description, one item a line
bench_field = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
  v = {"files": d["files"] + b["files"], "top": [b["top"]], "dut": [d["top"]], "runs": b["plusargs"], \
       "period": [d["clocks"][0]["period_ns"]]}[sys.argv[2]]; print("\n".join(str(i) for i in v))' $(BENCH_JSON) $(1)

.PHONY: bench

# The run whose plusargs ask Verilator for a random start state gets the
# same here: the design runs two-state from random values.
bench:
	@test -f $(BENCH_JSON) || { echo "bench: $(BENCH_JSON) is missing"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@{ $(call bench_field,files) && for model in $(BENCH_MODELS); do echo $$model; done; } > $(BENCH_DIR)/files.f
	@$(call bench_field,runs) > $(BENCH_DIR)/runs.txt
	@top=$$($(call bench_field,top)); dut=$$($(call bench_field,dut)); period=$$($(call bench_field,period)); \
	test -s $(BENCH_DIR)/runs.txt || { echo "bench: no runs listed in $(BENCH_JSON)"; exit 1; }; \
	failed=0; number=0; \
	while read -r plusargs; do \
	  number=$$((number + 1)); \
	  start=""; case "$$plusargs" in *rand+reset*) start="--two-state=random:$$number --two-state-module $$dut";; esac; \
	  log=$(BENCH_DIR)/run$$number.log; \
	  if poppy sim -f $(BENCH_DIR)/files.f +define+FUNCTIONAL --top $$top --seed $$number $$start \
	       $$plusargs +period_ns=$$period < /dev/null > $$log 2>&1 \
	     && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "bench: pass  $$plusargs"; \
	  else \
	    echo "bench: FAIL  $$plusargs (see $$log)"; failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# BENCH FAULTS
# Each fault goes into a copy of rtl/, and the run named with it must fail
# there with a mismatch. bench-bad passes only if every fault is caught. A
# fault is its run, the file it changes and a sed script.
BENCH_FAULT_DIR = build/bench/faults
BENCH_FAULTS    = mask_ignored mask_reversed mask_lane2_lost mask_not_reset no_read_back old_id \
                  offsets_500 offset_500_lane3 offsets_swapped id_base_zero command_no_wait
BENCH_EXTRA     = signoff/skua_ldm.common.toml

BENCH_FAULT_mask_ignored     = core_reset skua_ldm.sv s/{4{hist_armed}} & ~lane_mask;/{4{hist_armed}};/
BENCH_FAULT_mask_reversed    = full_queue skua_ldm.sv s/& ~lane_mask;/\& ~{lane_mask[0], lane_mask[1], lane_mask[2], lane_mask[3]};/
BENCH_FAULT_mask_lane2_lost  = core_reset skua_ldm.sv s/& ~lane_mask;/\& ~{lane_mask[3], 1'\''b0, lane_mask[1:0]};/
BENCH_FAULT_mask_not_reset   = core_reset core_regs.sv s/control_mask <= '\''0;/control_mask <= control_mask;/
BENCH_FAULT_no_read_back     = packets core_regs.sv s/{24'\''b0, control_mask, 3'\''b0, control_enable}/{31'\''b0, control_enable}/
BENCH_FAULT_old_id           = workload core_regs.sv s/534B4C40/534B4C30/
BENCH_FAULT_offsets_500      = vectors lane_config.sv s/14'\''d3562;/14'\''d3277;/;s/14'\''d7123;/14'\''d6554;/;s/14'\''d10685;/14'\''d9830;/
BENCH_FAULT_offset_500_lane3 = spacing_460 lane_config.sv s/14'\''d10685;/14'\''d9830;/
BENCH_FAULT_offsets_swapped  = core_reset lane_config.sv s/14'\''d3562;/14'\''d7123;/;t;s/14'\''d7123;/14'\''d3562;/
BENCH_FAULT_id_base_zero     = resets core_regs.sv s/534B4C40/534B4C00/
BENCH_FAULT_command_no_wait  = drain_in_clear core_regs.sv s/ \&\& !command_waits//
.PHONY: bench-bad

bench-bad:
	@rm -rf $(BENCH_FAULT_DIR)
	@for fault in $(BENCH_FAULTS); do $(MAKE) --no-print-directory bench-fault-$$fault || exit 1; done
	@$(MAKE) --no-print-directory bench-control-fault
	@echo "bench-bad: every fault was caught"

bench-fault-%:
	@test -n "$(BENCH_FAULT_$*)" || { echo "bench-bad: no fault named $*"; exit 1; }
	@rm -rf $(BENCH_FAULT_DIR)/$* && mkdir -p $(BENCH_FAULT_DIR)/$*
	@cp -R rtl $(BENCH_FAULT_DIR)/$*/
	@sed -i '$(wordlist 3,$(words $(BENCH_FAULT_$*)),$(BENCH_FAULT_$*))' $(BENCH_FAULT_DIR)/$*/rtl/$(word 2,$(BENCH_FAULT_$*))
	@! cmp -s $(BENCH_FAULT_DIR)/$*/rtl/$(word 2,$(BENCH_FAULT_$*)) rtl/$(word 2,$(BENCH_FAULT_$*)) \
	  || { echo "bench-bad: fault $* changes nothing"; exit 1; }
	@python3 -c 'import json, sys, tomllib; design = json.load(open(sys.argv[1])); \
	  design["files"] = [name.replace("rtl/", sys.argv[2], 1) if name.startswith("rtl/") else name for name in design["files"]]; \
	  extra = [run for bench in tomllib.load(open(sys.argv[5], "rb")).get("extra_bench", []) \
	           if bench["top"] == design["bench"]["top"] for run in bench["plusargs"]]; \
	  runs = [run for run in design["bench"]["plusargs"] + extra if run.split()[0] == "+test=" + sys.argv[3]]; \
	  design["bench"]["plusargs"] = runs; json.dump(design, open(sys.argv[4], "w"), indent=2); \
	  sys.exit(0 if len(runs) == 1 else "no run " + sys.argv[3])' \
	  $(BENCH_JSON) $(BENCH_FAULT_DIR)/$*/rtl/ $(word 1,$(BENCH_FAULT_$*)) $(BENCH_FAULT_DIR)/$*/design.json $(BENCH_EXTRA)
	@if $(MAKE) --no-print-directory bench BENCH_JSON=$(BENCH_FAULT_DIR)/$*/design.json BENCH_DIR=$(BENCH_FAULT_DIR)/$* \
	     > $(BENCH_FAULT_DIR)/$*/bench.log 2>&1; then \
	  cat $(BENCH_FAULT_DIR)/$*/bench.log; echo "bench-bad: fault $* passed $(word 1,$(BENCH_FAULT_$*))"; exit 1; \
	fi
	@grep -q 'MISMATCH' $(BENCH_FAULT_DIR)/$*/run1.log \
	  || { tail -n 20 $(BENCH_FAULT_DIR)/$*/run1.log; echo "bench-bad: fault $* failed with no mismatch"; exit 1; }
	@echo "bench-bad: fault $* caught by $(word 1,$(BENCH_FAULT_$*)):$$(grep -m 1 MISMATCH $(BENCH_FAULT_DIR)/$*/run1.log | cut -d']' -f2)"

# RESET EDGE BENCH
# The extra bench of the top's configuration through the bench target, in
# a copy of the design description that names it in place of skua_tb.
BENCH_EDGES_DIR    = build/bench/edges
BENCH_EDGES_CONFIG = signoff/skua_ldm.common.toml

.PHONY: bench-edges

bench-edges:
	@mkdir -p $(BENCH_EDGES_DIR)
	@python3 -c 'import json, sys, tomllib; design = json.load(open(sys.argv[1])); \
	  extra = tomllib.load(open(sys.argv[2], "rb")).get("extra_bench") or sys.exit("bench-edges: no extra bench in " + sys.argv[2]); \
	  design["bench"].update(top=extra[0]["top"], files=extra[0]["files"], plusargs=extra[0]["plusargs"]); \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(BENCH_JSON) $(BENCH_EDGES_CONFIG) $(BENCH_EDGES_DIR)/design.json
	@$(MAKE) --no-print-directory bench BENCH_JSON=$(BENCH_EDGES_DIR)/design.json BENCH_DIR=$(BENCH_EDGES_DIR)

# CONTROL DIRECTED TEST
# tests/skua_control_tb.sv on the design description's RTL, four-state, with
# the first clock's period. A run passes when poppy exits 0 and the last
# line is CONTROL PASS. bench-control-old runs the same test on the RTL of
# commit ed02528, whose mask reaches the armed registers a cycle ahead of
# ENABLE, and passes only if check a fails there for every lane. That RTL
# has no mark either, so every mismatch is printed there.
BENCH_CONTROL_DIR     = build/bench/control
BENCH_CONTROL_OLD_DIR = build/bench/control-old
BENCH_CONTROL_OLD_RTL = ed02528
BENCH_CONTROL_FILES   = tb/skua_ref_pkg.sv tests/skua_control_tb.sv
BENCH_CONTROL_SIM     = poppy sim --top skua_control_tb --seed 1 --threads 1 --build-threads 1 +define+FUNCTIONAL

# control_files RTL: the design's files with rtl/ read from the folder RTL
control_files = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print("\n".join(f.replace("rtl/", sys.argv[2], 1) if f.startswith("rtl/") else f for f in d["files"]))' $(BENCH_JSON) $(1)

.PHONY: bench-control bench-control-old bench-control-3.0 bench-control-fault

bench-control:
	@test -f $(BENCH_JSON) || { echo "bench-control: $(BENCH_JSON) is missing"; exit 1; }
	@mkdir -p $(BENCH_CONTROL_DIR)
	@{ $(call control_files,rtl/) && for file in $(BENCH_CONTROL_FILES) $(BENCH_MODELS); do echo $$file; done; } \
	  > $(BENCH_CONTROL_DIR)/files.f
	@period=$$($(call bench_field,period)); \
	if $(BENCH_CONTROL_SIM) -f $(BENCH_CONTROL_DIR)/files.f +period_ns=$$period \
	     < /dev/null > $(BENCH_CONTROL_DIR)/run.log 2>&1 \
	   && [ "$$(tail -n 1 $(BENCH_CONTROL_DIR)/run.log)" = "CONTROL PASS" ]; then \
	  grep -E 'CONTROL writes|link resets:|check l:' $(BENCH_CONTROL_DIR)/run.log | cut -d']' -f2; echo "bench-control: pass"; \
	else \
	  tail -n 20 $(BENCH_CONTROL_DIR)/run.log; echo "bench-control: FAIL (see $(BENCH_CONTROL_DIR)/run.log)"; exit 1; \
	fi

bench-control-old:
	@test -f $(BENCH_JSON) || { echo "bench-control-old: $(BENCH_JSON) is missing"; exit 1; }
	@rm -rf $(BENCH_CONTROL_OLD_DIR) && mkdir -p $(BENCH_CONTROL_OLD_DIR)/rtl
	@for file in $$($(call control_files,rtl/) | grep '^rtl/'); do \
	  git show $(BENCH_CONTROL_OLD_RTL):$$file > $(BENCH_CONTROL_OLD_DIR)/$$file || exit 1; \
	done
	@! cmp -s $(BENCH_CONTROL_OLD_DIR)/rtl/core_regs.sv rtl/core_regs.sv \
	  || { echo "bench-control-old: rtl/core_regs.sv equals that of $(BENCH_CONTROL_OLD_RTL)"; exit 1; }
	@{ $(call control_files,$(BENCH_CONTROL_OLD_DIR)/rtl/) \
	   && for file in $(BENCH_CONTROL_FILES) $(BENCH_MODELS); do echo $$file; done; } > $(BENCH_CONTROL_OLD_DIR)/files.f
	@period=$$($(call bench_field,period)); \
	if $(BENCH_CONTROL_SIM) -f $(BENCH_CONTROL_OLD_DIR)/files.f +period_ns=$$period +error_limit=100000 \
	     < /dev/null > $(BENCH_CONTROL_OLD_DIR)/run.log 2>&1; then \
	  echo "bench-control-old: FAIL, the test passed on the RTL of $(BENCH_CONTROL_OLD_RTL)"; exit 1; \
	fi
	@for lane in 0 1 2 3; do \
	  grep -q "MISMATCH check a: lane $$lane " $(BENCH_CONTROL_OLD_DIR)/run.log \
	    || { tail -n 20 $(BENCH_CONTROL_OLD_DIR)/run.log; \
	         echo "bench-control-old: FAIL, no mismatch of check a for lane $$lane on the RTL of $(BENCH_CONTROL_OLD_RTL)"; exit 1; }; \
	done
	@sed -n 's/.*MISMATCH check \([a-z]*\): lane \([0-3]\) .*/check \1, lane \2/p' $(BENCH_CONTROL_OLD_DIR)/run.log | sort | uniq -c
	@echo "bench-control-old: pass, the test fails on the RTL of $(BENCH_CONTROL_OLD_RTL):$$(grep -m 1 'MISMATCH check a:' $(BENCH_CONTROL_OLD_DIR)/run.log | cut -d']' -f2)"

# The same test on the RTL of release 3.0, whose link reset clears the link
# domain and the link sides of the crossings at once and the drain and
# response FIFOs' words with the core sides. It passes only if three checks
# fail there: DRAIN_FIRST after the link reset at the offer, the falls at
# clk_link edges and the FIFO words. That RTL reads an older ID, and the ID
# mismatch is left out of the count.
BENCH_CONTROL_30_DIR    = build/bench/control-3.0
BENCH_CONTROL_30_RTL    = 2ed3bf6
BENCH_CONTROL_30_CHECKS = 'DRAIN_FIRST reads' 'fell [0-9.]* ns after a clk_link edge' 'with no write to it'

bench-control-3.0:
	@test -f $(BENCH_JSON) || { echo "bench-control-3.0: $(BENCH_JSON) is missing"; exit 1; }
	@rm -rf $(BENCH_CONTROL_30_DIR) && mkdir -p $(BENCH_CONTROL_30_DIR)/rtl
	@for file in $$($(call control_files,rtl/) | grep '^rtl/'); do \
	  git show $(BENCH_CONTROL_30_RTL):$$file > $(BENCH_CONTROL_30_DIR)/$$file || exit 1; \
	done
	@! cmp -s $(BENCH_CONTROL_30_DIR)/rtl/reset_control.sv rtl/reset_control.sv \
	  || { echo "bench-control-3.0: rtl/reset_control.sv equals that of $(BENCH_CONTROL_30_RTL)"; exit 1; }
	@{ $(call control_files,$(BENCH_CONTROL_30_DIR)/rtl/) \
	   && for file in $(BENCH_CONTROL_FILES) $(BENCH_MODELS); do echo $$file; done; } > $(BENCH_CONTROL_30_DIR)/files.f
	@period=$$($(call bench_field,period)); \
	if $(BENCH_CONTROL_SIM) -f $(BENCH_CONTROL_30_DIR)/files.f +period_ns=$$period +error_limit=100000 \
	     < /dev/null > $(BENCH_CONTROL_30_DIR)/run.log 2>&1; then \
	  echo "bench-control-3.0: FAIL, the test passed on the RTL of $(BENCH_CONTROL_30_RTL)"; exit 1; \
	fi
	@for check in $(BENCH_CONTROL_30_CHECKS); do \
	  grep -q "MISMATCH check [a-z]*: .*$$check" $(BENCH_CONTROL_30_DIR)/run.log \
	    || { tail -n 20 $(BENCH_CONTROL_30_DIR)/run.log; \
	         echo "bench-control-3.0: FAIL, no mismatch \"$$check\" on the RTL of $(BENCH_CONTROL_30_RTL)"; exit 1; }; \
	  echo "$$(grep -c "MISMATCH check [a-z]*: .*$$check" $(BENCH_CONTROL_30_DIR)/run.log) x$$(grep -m 1 "MISMATCH check [a-z]*: .*$$check" $(BENCH_CONTROL_30_DIR)/run.log | cut -d']' -f2)"; \
	done
	@echo "bench-control-3.0: pass, the test fails on the RTL of $(BENCH_CONTROL_30_RTL) with $$(grep MISMATCH $(BENCH_CONTROL_30_DIR)/run.log | grep -vc ': ID reads ') mismatches besides the ID"

# The CONTROL test on copies of rtl/ with a fault of the link reset repair,
# each of which it must catch with a mismatch of the check named: the link
# domain's synchronizer cleared by rst_link_n at once, as in release 3.0,
# and the drain and response FIFOs' words back on the core sides' reset. A
# fault is the file it changes, a sed script, the number of lines that the
# script must change and the check's message.
BENCH_CONTROL_FAULT_DIR = build/bench/control-fault
BENCH_CONTROL_FAULTS    = link_sync_clear fifo_words_xfifo

BENCH_CONTROL_FAULT_FILE_link_sync_clear  = reset_control.sv
BENCH_CONTROL_FAULT_EDIT_link_sync_clear  = /u_link_reset_sync (/,/);/{s/\.rst_n (1'\''b1)/.rst_n (rst_link_n)/;s/\.d     (rst_link_n)/.d     (1'\''b1)/}
BENCH_CONTROL_FAULT_LINES_link_sync_clear = 2
BENCH_CONTROL_FAULT_CHECK_link_sync_clear = DRAIN_FIRST reads

BENCH_CONTROL_FAULT_FILE_fifo_words_xfifo  = skua_ldm.sv
BENCH_CONTROL_FAULT_EDIT_fifo_words_xfifo  = s/\.wr_storage_rst_n (core_rst_n)/.wr_storage_rst_n (core_xfifo_rst_n)/
BENCH_CONTROL_FAULT_LINES_fifo_words_xfifo = 2
BENCH_CONTROL_FAULT_CHECK_fifo_words_xfifo = with no write to it

bench-control-fault:
	@rm -rf $(BENCH_CONTROL_FAULT_DIR)
	@for fault in $(BENCH_CONTROL_FAULTS); do $(MAKE) --no-print-directory bench-control-fault-$$fault || exit 1; done
	@echo "bench-control-fault: every fault was caught"

bench-control-fault-%:
	@test -n "$(BENCH_CONTROL_FAULT_FILE_$*)" || { echo "bench-control-fault: no fault named $*"; exit 1; }
	@rm -rf $(BENCH_CONTROL_FAULT_DIR)/$* && mkdir -p $(BENCH_CONTROL_FAULT_DIR)/$*
	@cp -R rtl $(BENCH_CONTROL_FAULT_DIR)/$*/
	@sed -i '$(BENCH_CONTROL_FAULT_EDIT_$*)' $(BENCH_CONTROL_FAULT_DIR)/$*/rtl/$(BENCH_CONTROL_FAULT_FILE_$*)
	@changed=$$(diff rtl/$(BENCH_CONTROL_FAULT_FILE_$*) $(BENCH_CONTROL_FAULT_DIR)/$*/rtl/$(BENCH_CONTROL_FAULT_FILE_$*) | grep -c '^>'); \
	[ "$$changed" = "$(BENCH_CONTROL_FAULT_LINES_$*)" ] \
	  || { echo "bench-control-fault: fault $* changes $$changed lines of $(BENCH_CONTROL_FAULT_FILE_$*), expected $(BENCH_CONTROL_FAULT_LINES_$*)"; exit 1; }
	@{ $(call control_files,$(BENCH_CONTROL_FAULT_DIR)/$*/rtl/) \
	   && for file in $(BENCH_CONTROL_FILES) $(BENCH_MODELS); do echo $$file; done; } > $(BENCH_CONTROL_FAULT_DIR)/$*/files.f
	@period=$$($(call bench_field,period)); \
	if $(BENCH_CONTROL_SIM) -f $(BENCH_CONTROL_FAULT_DIR)/$*/files.f +period_ns=$$period \
	     < /dev/null > $(BENCH_CONTROL_FAULT_DIR)/$*/run.log 2>&1; then \
	  echo "bench-control-fault: FAIL, the test passed with fault $*"; exit 1; \
	fi
	@grep -q "MISMATCH check [a-z]*: .*$(BENCH_CONTROL_FAULT_CHECK_$*)" $(BENCH_CONTROL_FAULT_DIR)/$*/run.log \
	  || { tail -n 20 $(BENCH_CONTROL_FAULT_DIR)/$*/run.log; \
	       echo "bench-control-fault: FAIL, fault $* gave no mismatch \"$(BENCH_CONTROL_FAULT_CHECK_$*)\""; exit 1; }
	@echo "bench-control-fault: fault $* caught:$$(grep -m 1 "MISMATCH check [a-z]*: .*$(BENCH_CONTROL_FAULT_CHECK_$*)" $(BENCH_CONTROL_FAULT_DIR)/$*/run.log | cut -d']' -f2)"
