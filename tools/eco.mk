# ECO SOURCES
# These targets serve release 2.1 and run at its commit (ec37bd1). The
# head's sources already hold the patches, so eco-sources refuses them.
# rtl/, tb/, tests/ and model/ stay as committed. eco-sources copies them to
# ECO_SOURCES and applies the patches of eco/ in order with patch -p1. A
# patch that fails, or needs an offset or fuzz, stops it and leaves no copy,
# so nothing can run on a stale one. Every eco target makes the copy anew,
# so two of them must not run at the same time.
ECO_BUILD     = build/eco
ECO_SOURCES   = $(ECO_BUILD)/src
ECO_PATCHES   = eco/rtl.patch eco/model.patch eco/bench.patch eco/edges.patch eco/control.patch
ECO_JSON      = designs/skua_ldm_eco.json
ECO_CONFIG    = signoff/skua_ldm_eco.toml
ECO_SYNTH     = build/skua_ldm_eco/synth
ECO_DISTURB  ?=

# Changes to the committed files under which the patches must not apply
ECO_DISTURB_offset   = sed -i '1i // moved' $(1)/rtl/stream_out.sv
ECO_DISTURB_conflict = sed -i 's/534B4C20/534B4C23/' $(1)/rtl/core_regs.sv

.PHONY: eco-sources eco-sources-bad eco-model eco-bench eco-bench-bad eco-bench-old eco-bench-netlist eco-control eco-synth \
        eco-equiv \
        eco-equiv-bad

# eco_copy FOLDER: a fresh copy of the committed sources with the patches
define eco_copy
@rm -rf $(1) $(1).new && mkdir -p $(1).new
@cp -R rtl tb tests model $(1).new/
@find $(1).new -name __pycache__ -prune -exec rm -rf {} +
@$(if $(ECO_DISTURB),$(or $(call ECO_DISTURB_$(ECO_DISTURB),$(1).new),false),true)
@for file in $(ECO_PATCHES); do \
  test -s $$file || { echo "eco: $$file is missing or empty"; exit 1; }; \
  log=$$(patch -p1 -d $(1).new --batch --forward --fuzz=0 --no-backup-if-mismatch < $$file 2>&1); status=$$?; \
  if [ $$status -ne 0 ] || echo "$$log" | grep -qiE 'offset|fuzz|fail|reject|malformed|garbage|skip|reversed|ignor'; then \
    echo "$$log"; echo "eco: $$file does not apply cleanly"; exit 1; \
  fi; \
  echo "eco: $$file applied to $$(echo "$$log" | grep -c '^patching file') files"; \
done
@mv $(1).new $(1)
endef

eco-sources:
	$(call eco_copy,$(ECO_SOURCES))

# Passes only if the patches are refused on each disturbed copy
eco-sources-bad:
	@mkdir -p $(ECO_BUILD)
	@for case in offset conflict; do \
	  if $(MAKE) --no-print-directory eco-sources ECO_SOURCES=$(ECO_BUILD)/bad ECO_DISTURB=$$case \
	       > $(ECO_BUILD)/bad_$$case.log 2>&1; then \
	    echo "eco-sources-bad: the patches applied to the copy with the $$case change"; exit 1; \
	  fi; \
	  grep -q 'does not apply cleanly' $(ECO_BUILD)/bad_$$case.log \
	    || { cat $(ECO_BUILD)/bad_$$case.log; echo "eco-sources-bad: $$case failed for another reason"; exit 1; }; \
	  echo "eco-sources-bad: the copy with the $$case change is refused"; \
	done
	@rm -rf $(ECO_BUILD)/bad $(ECO_BUILD)/bad.new

# MODEL
eco-model: eco-sources
	@PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_SOURCES)/model/test_model.py

# BENCH
# The patched testbench in poppy through the bench target of bench.mk, then
# each extra bench of the ECO configuration (the patched reset edge bench,
# and the patched testbench's runs of the mark) through a design description
# written for it. The edge bench finds fb_valid unknown in the first cycle in
# four states, before the reset has reached its register, so its runs get
# the plusarg for a random start, for which bench.mk runs the design
# two-state from random values.
ECO_BENCH_DIR  = $(ECO_BUILD)/bench
ECO_EXTRA_DIR  = $(ECO_BUILD)/extra

# eco_bench_json SOURCE,CONFIG,INDEX,OUT: SOURCE with its bench replaced by
# extra bench INDEX of CONFIG
eco_bench_json = python3 -c 'import json, sys, tomllib; \
  design = json.load(open(sys.argv[1])); extra = tomllib.load(open(sys.argv[2], "rb"))["extra_bench"][int(sys.argv[3])]; \
  start = " +verilator+rand+reset+2" if extra["top"] == "skua_edges_tb" else ""; \
  runs = [run + start for run in extra["plusargs"]]; \
  design["bench"].update(top=extra["top"], files=extra["files"], plusargs=runs); \
  json.dump(design, open(sys.argv[4], "w"), indent=2)' $(1) $(2) $(3) $(4)

ECO_EXTRA_COUNT = $(shell python3 -c 'import tomllib; print(len(tomllib.load(open("$(ECO_CONFIG)", "rb")).get("extra_bench", [])))')

eco-bench: eco-sources
	@status=0; \
	  $(MAKE) --no-print-directory bench BENCH_JSON=$(ECO_JSON) BENCH_DIR=$(ECO_BENCH_DIR) || status=1; \
	  for index in $$(seq 0 $$(( $(ECO_EXTRA_COUNT) - 1 ))); do \
	    mkdir -p $(ECO_EXTRA_DIR)/$$index; \
	    $(call eco_bench_json,$(ECO_JSON),$(ECO_CONFIG),$$index,$(ECO_EXTRA_DIR)/$$index/design.json) || status=1; \
	    $(MAKE) --no-print-directory bench BENCH_JSON=$(ECO_EXTRA_DIR)/$$index/design.json \
	      BENCH_DIR=$(ECO_EXTRA_DIR)/$$index || status=1; \
	  done; \
	  exit $$status

# Each fault goes into a copy of the patched RTL, and the run named with it
# must fail there with a mismatch. eco-bench-bad passes only if every fault
# is caught. A fault is its run, the file it changes and a sed script:
# release 2.0's words (no mark), the mark an edge late (from a register of
# the mask) or early (the mask register taking the write itself, which also
# moves the arming), every lane marked by any lane's mask, the lanes' marks
# reversed, and release 2.0's ID. A mark outside the word's valid term
# shows at no port, since the mask is 0 whenever fb_valid is low, and has
# no fault here. A run is looked up in the design description and then in
# the ECO configuration's extra benches of the same testbench.
ECO_FAULT_DIR = $(ECO_BUILD)/faults
ECO_FAULTS    = no_mark mark_late mark_early mark_any_lane mark_reversed old_id

ECO_FAULT_no_mark       = mask_mark stream_out.sv s/ | lane_mask\[lane\];/;/
ECO_FAULT_mark_late     = mask_mark stream_out.sv s/ | lane_mask\[lane\];/ | mask_late[lane];/;s/^  logic \[127:0\] marked_word;/  logic [127:0] marked_word;\n  logic [3:0] mask_late;\n  always_ff @(posedge clk_core) mask_late <= lane_mask;/
ECO_FAULT_mark_early    = mask_mark core_regs.sv s/^      lane_mask <= control_mask;/      lane_mask <= (top_write \&\& held_address == ADDRESS_CONTROL) ? held_data[7:4] : control_mask;/
ECO_FAULT_mark_any_lane = mask_mark stream_out.sv s/ | lane_mask\[lane\];/ | (|lane_mask);/
ECO_FAULT_mark_reversed = mask_mark stream_out.sv s/ | lane_mask\[lane\];/ | lane_mask[3 - lane];/
ECO_FAULT_old_id        = workload core_regs.sv s/534B4C21/534B4C20/

eco-bench-bad: eco-sources
	@rm -rf $(ECO_FAULT_DIR)
	@for fault in $(ECO_FAULTS); do $(MAKE) --no-print-directory eco-fault-$$fault || exit 1; done
	@echo "eco-bench-bad: every fault was caught"

eco-fault-%:
	@test -n "$(ECO_FAULT_$*)" || { echo "eco-bench-bad: no fault named $*"; exit 1; }
	@test -d $(ECO_SOURCES)/rtl || { echo "eco-bench-bad: $(ECO_SOURCES) is missing, run make eco-sources"; exit 1; }
	@rm -rf $(ECO_FAULT_DIR)/$* && mkdir -p $(ECO_FAULT_DIR)/$*
	@cp -R $(ECO_SOURCES)/rtl $(ECO_FAULT_DIR)/$*/
	@sed -i '$(wordlist 3,$(words $(ECO_FAULT_$*)),$(ECO_FAULT_$*))' $(ECO_FAULT_DIR)/$*/rtl/$(word 2,$(ECO_FAULT_$*))
	@! cmp -s $(ECO_FAULT_DIR)/$*/rtl/$(word 2,$(ECO_FAULT_$*)) $(ECO_SOURCES)/rtl/$(word 2,$(ECO_FAULT_$*)) \
	  || { echo "eco-bench-bad: fault $* changes nothing"; exit 1; }
	@python3 -c 'import json, sys, tomllib; design = json.load(open(sys.argv[1])); \
	  design["files"] = [name.replace(sys.argv[2], sys.argv[3]) for name in design["files"]]; \
	  extra = tomllib.load(open(sys.argv[6], "rb")).get("extra_bench", []); \
	  listed = design["bench"]["plusargs"] + [run for bench in extra if bench["top"] == design["bench"]["top"] \
	    for run in bench["plusargs"]]; \
	  runs = [run for run in listed if run.split()[0] == "+test=" + sys.argv[4]]; \
	  design["bench"]["plusargs"] = runs; json.dump(design, open(sys.argv[5], "w"), indent=2); \
	  sys.exit(0 if len(runs) == 1 else "no run " + sys.argv[4])' \
	  $(ECO_JSON) $(ECO_SOURCES)/rtl/ $(ECO_FAULT_DIR)/$*/rtl/ $(word 1,$(ECO_FAULT_$*)) $(ECO_FAULT_DIR)/$*/design.json \
	  $(ECO_CONFIG)
	@if $(MAKE) --no-print-directory bench BENCH_JSON=$(ECO_FAULT_DIR)/$*/design.json BENCH_DIR=$(ECO_FAULT_DIR)/$* \
	     > $(ECO_FAULT_DIR)/$*/bench.log 2>&1; then \
	  cat $(ECO_FAULT_DIR)/$*/bench.log; echo "eco-bench-bad: fault $* passed $(word 1,$(ECO_FAULT_$*))"; exit 1; \
	fi
	@grep -q 'MISMATCH' $(ECO_FAULT_DIR)/$*/run1.log \
	  || { tail -n 20 $(ECO_FAULT_DIR)/$*/run1.log; echo "eco-bench-bad: fault $* failed with no mismatch"; exit 1; }
	@echo "eco-bench-bad: fault $* caught by $(word 1,$(ECO_FAULT_$*)):$$(grep -m 1 MISMATCH $(ECO_FAULT_DIR)/$*/run1.log | cut -d']' -f2)"

# CONTROL DIRECTED TEST
# The patched tests/skua_control_tb.sv on the patched RTL, through the
# bench-control target of bench.mk with the ECO's design description.
eco-control: eco-sources
	@$(MAKE) --no-print-directory bench-control BENCH_JSON=$(ECO_JSON) BENCH_CONTROL_DIR=$(ECO_BUILD)/control \
	  BENCH_CONTROL_FILES="$(ECO_SOURCES)/tb/skua_ref_pkg.sv $(ECO_SOURCES)/tests/skua_control_tb.sv"

# The patched testbench's runs of the mark and the workload on release
# 2.0's RTL (rtl/ as committed): passes only if both fail with a mismatch.
ECO_OLD_DIR = $(ECO_BUILD)/old

eco-bench-old: eco-sources
	@rm -rf $(ECO_OLD_DIR) && mkdir -p $(ECO_OLD_DIR)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [name.replace(sys.argv[2], "rtl/", 1) for name in design["files"]]; \
	  design["bench"]["plusargs"] = ["+test=mask_mark +seed=12", "+test=workload"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_JSON) $(ECO_SOURCES)/rtl/ $(ECO_OLD_DIR)/design.json
	@if $(MAKE) --no-print-directory bench BENCH_JSON=$(ECO_OLD_DIR)/design.json BENCH_DIR=$(ECO_OLD_DIR) \
	     > $(ECO_OLD_DIR)/bench.log 2>&1; then \
	  cat $(ECO_OLD_DIR)/bench.log; echo "eco-bench-old: the patched bench passed on release 2.0's RTL"; exit 1; \
	fi
	@for run in 1 2; do \
	  grep -q MISMATCH $(ECO_OLD_DIR)/run$$run.log \
	    || { tail -n 20 $(ECO_OLD_DIR)/run$$run.log; echo "eco-bench-old: run $$run failed with no mismatch"; exit 1; }; \
	  echo "eco-bench-old: run $$run fails on release 2.0's RTL:$$(grep -m 1 MISMATCH $(ECO_OLD_DIR)/run$$run.log | cut -d']' -f2)"; \
	done
	@grep -q 'MISMATCH fb_word.* with lane . masked' $(ECO_OLD_DIR)/run1.log \
	  || { echo "eco-bench-old: mask_mark found no unmarked word of a masked lane"; exit 1; }
	@echo "eco-bench-old: mask_mark:$$(grep -m 1 'MISMATCH fb_word.* with lane . masked' $(ECO_OLD_DIR)/run1.log | cut -d']' -f2)"

# NETLIST BENCH
# The runs of the mark (mask_mark, mask_reset) and the edge bench's
# core_cuts on the ECO stage's final netlist, with the partitions' RTL and
# the kit's cell and SRAM models, zero-delay. The sign-off command runs its
# extra benches on the RTL alone.
ECO_NETLIST       ?= build/skua_ldm_eco/final/skua_ldm.v
ECO_NETLIST_DIR    = $(ECO_BUILD)/netlist
ECO_NETLIST_RUNS   = 1:+test=mask_mark 1:+test=mask_reset 0:+test=core_cuts

eco-bench-netlist: eco-sources
	@test -s $(ECO_NETLIST) || { echo "eco-bench-netlist: $(ECO_NETLIST) is missing"; exit 1; }
	@status=0; \
	  for index in 0 1; do \
	    mkdir -p $(ECO_NETLIST_DIR)/$$index; \
	    python3 -c 'import json, sys, tomllib; \
	      design = json.load(open(sys.argv[1])); lane = json.load(open(sys.argv[2])); \
	      extra = tomllib.load(open(sys.argv[3], "rb"))["extra_bench"][int(sys.argv[4])]; \
	      wanted = [item.split(":", 1)[1] for item in sys.argv[6].split() if item.split(":", 1)[0] == sys.argv[4]]; \
	      start = " +verilator+rand+reset+2" if extra["top"] == "skua_edges_tb" else ""; \
	      runs = [run + start for run in extra["plusargs"] if any(run.startswith(want + " ") for want in wanted)]; \
	      design["files"] = lane["files"] + [sys.argv[5]]; \
	      design["bench"].update(top=extra["top"], files=extra["files"], plusargs=runs); \
	      json.dump(design, open(sys.argv[7], "w"), indent=2); sys.exit(0 if runs else "no run")' \
	      $(ECO_JSON) designs/skua_lane.json $(ECO_CONFIG) $$index $(ECO_NETLIST) "$(ECO_NETLIST_RUNS)" \
	      $(ECO_NETLIST_DIR)/$$index/design.json || status=1; \
	    $(MAKE) --no-print-directory bench BENCH_JSON=$(ECO_NETLIST_DIR)/$$index/design.json \
	      BENCH_DIR=$(ECO_NETLIST_DIR)/$$index || status=1; \
	  done; \
	  exit $$status

# SYNTHESIS
# The patched RTL goes through the top's own synthesis rule of synth.mk, with
# the ECO's design description and folder in place of the top's, so the
# netlist is signed and remade like the top's and keeps the partitions as
# black boxes.
eco-synth: eco-sources
	@mkdir -p $(ECO_SYNTH)
	@$(MAKE) --no-print-directory $(ECO_SYNTH)/skua_ldm.v TOP_JSON=$(ECO_JSON) TOP_SYNTH=$(ECO_SYNTH)

# EQUIVALENCE
# The netlist of eco-synth against the patched RTL by the top's equivalence
# rule of synth.mk, in a folder beside the netlist.
eco-equiv: eco-synth
	@$(MAKE) --no-print-directory $(ECO_SYNTH)/eqcheck/skua_ldm/passed \
	  TOP_JSON=$(ECO_JSON) TOP_SYNTH=$(ECO_SYNTH) TOP_EQ_ROOT=$(ECO_SYNTH)/eqcheck

# Passes only if the unpatched top's netlist is found different from the
# patched RTL
eco-equiv-bad: eco-synth
	@test -s $(TOP_NETLIST) || { echo "eco-equiv-bad: $(TOP_NETLIST) is missing"; exit 1; }
	@if $(MAKE) --no-print-directory $(ECO_SYNTH)/eqcheck_bad/skua_ldm/passed CHECK_NETLIST=$(TOP_NETLIST) \
	     TOP_JSON=$(ECO_JSON) TOP_SYNTH=$(ECO_SYNTH) TOP_EQ_ROOT=$(ECO_SYNTH)/eqcheck_bad \
	     > $(ECO_BUILD)/equiv_bad.log 2>&1; then \
	  cat $(ECO_BUILD)/equiv_bad.log; echo "eco-equiv-bad: the unpatched netlist passed"; exit 1; \
	fi
	@grep -h 'Verdict' $(ECO_SYNTH)/eqcheck_bad/skua_ldm/eqcheck.log | grep -qv 'Verdict: EQUIVALENT' \
	  || { tail -n 20 $(ECO_BUILD)/equiv_bad.log; echo "eco-equiv-bad: failed with no verdict"; exit 1; }
	@echo "eco-equiv-bad: $$(grep -h -m 1 -o 'Verdict: .*' $(ECO_SYNTH)/eqcheck_bad/skua_ldm/eqcheck.log | cut -c1-160)"
