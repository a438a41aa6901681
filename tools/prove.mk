# PROOFS AGAINST THE RELEASE
# The top's allocator and drain engine are proved equal at their ports to
# those of release 1.1, from reset with test_enable held at 0. The release's
# unit is read from its commit, renamed, and given test_enable as an input
# that nothing reads, so that both have the same ports. eqcheck takes RTL
# only as its first design, so the new unit is synthesized, and its netlist
# is proved equal to its own RTL (mode replace) and, from reset, to the
# release's RTL (mode reset). Both proofs hold for every cycle, not to a
# depth.
PROVE_RELEASE   = c51965d
PROVE_DIR      ?= build/prove
PROVE_UNITS     = xbar_alloc drain_engine
PROVE_PERIOD_PS = 8700
PROVE_THREADS   = 4

PROVE_xbar_alloc_FILES           = rtl/clock_gate.sv rtl/gated_register.sv rtl/xbar_alloc.sv
PROVE_xbar_alloc_RELEASE_FILES   = rtl/xbar_alloc.sv
PROVE_xbar_alloc_RESETS          = rst_n
PROVE_drain_engine_FILES         = rtl/sync_2ff.sv rtl/clock_gate.sv rtl/gated_register.sv rtl/drain_engine.sv
PROVE_drain_engine_RELEASE_FILES = rtl/sync_2ff.sv rtl/drain_engine.sv
PROVE_drain_engine_RESETS        = rst_n xfifo_rst_n

.PHONY: prove prove-bad $(foreach unit,$(PROVE_UNITS),prove-$(unit) prove-$(unit)-bad)

# prove_unit NAME,MODULE,SOURCES,EXIT: the proofs of MODULE, built from
# SOURCES, in PROVE_DIR/NAME. The proof against the release must end in EXIT.
# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real folder with its inputs in in/.
define prove_unit
@rm -rf $(PROVE_DIR)/$(1) && mkdir -p $(PROVE_DIR)/$(1)/release $(PROVE_DIR)/$(1)/in
@echo "proof of $(2) ($(lastword $(3))) against release 1.1 in $(PROVE_DIR)/$(1)"

@for file in $(PROVE_$(2)_RELEASE_FILES); do \
  git show $(PROVE_RELEASE):$$file > $(PROVE_DIR)/$(1)/release/$$(basename $$file) || exit 1; \
done
@sed -i 's/^module $(2) ($$/module $(2)_release (\n  input  logic         test_enable,/' $(PROVE_DIR)/$(1)/release/$(2).sv
@test "$$(grep -c -e '^module $(2)_release ($$' -e 'test_enable' $(PROVE_DIR)/$(1)/release/$(2).sv)" = 2 \
  || { echo "prove: the release's $(2) has no header 'module $(2) (' or already has test_enable"; exit 1; }

@gatesyn ref --top $(2)_release --lib $(CELL_LIB) -o $(PROVE_DIR)/$(1)/in/release.v \
  $(addprefix $(PROVE_DIR)/$(1)/release/,$(notdir $(PROVE_$(2)_RELEASE_FILES))) \
  > $(PROVE_DIR)/$(1)/ref_release.log 2>&1 || { tail -n 20 $(PROVE_DIR)/$(1)/ref_release.log; exit 1; }
@gatesyn ref --top $(2) --lib $(CELL_LIB) -o $(PROVE_DIR)/$(1)/in/rtl.v $(3) \
  > $(PROVE_DIR)/$(1)/ref_rtl.log 2>&1 || { tail -n 20 $(PROVE_DIR)/$(1)/ref_rtl.log; exit 1; }
@gatesyn --top $(2) --lib $(CELL_LIB) --lef $(TECH_LEF) --period $(PROVE_PERIOD_PS) \
  --same-polarity --registers keep --threads $(PROVE_THREADS) --stages $(PROVE_DIR)/$(1)/in/stages \
  -o $(PROVE_DIR)/$(1)/in/net.v $(3) > $(PROVE_DIR)/$(1)/synth.log 2>&1 \
  || { tail -n 20 $(PROVE_DIR)/$(1)/synth.log; exit 1; }
@grep -h '\[FLOW-040\]' $(PROVE_DIR)/$(1)/synth.log

@for job in netlist release; do \
  sed -e "s|@MODULE@|$(2)|g; s|@LIBERTY@|'$(CELL_LIB)'|" \
      -e "s|@RESET@|$(foreach reset,$(PROVE_$(2)_RESETS),$(reset): 0,)|; s|,}|}|" \
      tools/prove/$$job.yaml > $(PROVE_DIR)/$(1)/$$job.yaml || exit 1; \
done
@cd "$$(realpath $(PROVE_DIR)/$(1))" && for job in netlist release; do \
  start=$$(date +%s); status=0; \
  eqcheck --config $$job.yaml > $$job.log 2>&1 || status=$$?; \
  echo "$$job: $$(( $$(date +%s) - start )) s, exit $$status" >> time.txt; \
  grep -h 'Verdict' $$job.log; \
done; cat time.txt

$(if $(filter 1,$(4)),@python3 tools/prove/difference.py $(PROVE_DIR)/$(1)/release.json $(PROVE_DIR)/$(1)/release.vcd \
  --clock clk_core $(addprefix --reset ,$(PROVE_$(2)_RESETS)))
@grep -qx 'netlist: [0-9]* s, exit 0' $(PROVE_DIR)/$(1)/time.txt \
  && grep -qx 'release: [0-9]* s, exit $(4)' $(PROVE_DIR)/$(1)/time.txt \
  || { echo "prove: $(1) FAIL, the proof against the release must end in exit $(4)"; exit 1; }
endef

# Every unit is proved, one after another, even after a failure.
prove:
	@status=0; \
	  for unit in $(PROVE_UNITS); do $(MAKE) --no-print-directory prove-$$unit || status=1; done; \
	  if [ $$status -ne 0 ]; then echo "prove: FAIL"; else echo "prove: every unit equals the release"; fi; \
	  exit $$status

prove-xbar_alloc:
	$(call prove_unit,xbar_alloc,xbar_alloc,$(PROVE_xbar_alloc_FILES),0)

prove-drain_engine:
	$(call prove_unit,drain_engine,drain_engine,$(PROVE_drain_engine_FILES),0)

# BROKEN CANDIDATES
# Entry 6 of bank 3 loads the select of column 3 instead of column 2, and
# bin 7 of frame buffer 1 stores bit 0 of its count inverted. prove-bad
# passes only if the proof against the release finds each difference.
$(PROVE_DIR)/bad/%.sv: rtl/%.sv tools/prove/%_bad.sed
	@mkdir -p $(@D)
	@sed -f tools/prove/$*_bad.sed $< > $@
	@! cmp -s $< $@ || { echo "prove: tools/prove/$*_bad.sed changes nothing in $<"; rm -f $@; exit 1; }

prove-bad:
	@status=0; \
	  for unit in $(PROVE_UNITS); do $(MAKE) --no-print-directory prove-$$unit-bad || status=1; done; \
	  if [ $$status -ne 0 ]; then echo "prove-bad: FAIL"; else echo "prove-bad: every broken unit was found different"; fi; \
	  exit $$status

prove-xbar_alloc-bad: $(PROVE_DIR)/bad/xbar_alloc.sv
	$(call prove_unit,xbar_alloc_bad,xbar_alloc,$(filter-out rtl/xbar_alloc.sv,$(PROVE_xbar_alloc_FILES)) $<,1)

prove-drain_engine-bad: $(PROVE_DIR)/bad/drain_engine.sv
	$(call prove_unit,drain_engine_bad,drain_engine,$(filter-out rtl/drain_engine.sv,$(PROVE_drain_engine_FILES)) $<,1)
