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
