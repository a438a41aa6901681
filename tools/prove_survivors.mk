# PROOF OF THE TOP'S SURVIVOR 31
# Lane 2's rd_sum without its reset is proved on the partition alone.
# tests/survivors/lane_observed.sv shows each bank's half of rd_sum only with
# that bank's rd_valid, as the top's word registers load it, and every other
# output of skua_lane unchanged. tests/survivors/mutate.py writes the mutant.
# Its copies of the partition's modules are kept, skua_lane_mutant renamed
# back to skua_lane, and any other copy keeps its _mutant name beside the
# unchanged module. eqcheck takes RTL only as its first design, so the
# mutated partition is synthesized, and its netlist is proved equal from the
# same reset to the mutant's RTL (job mutant) and to the unmutated RTL (job
# golden). Both proofs hold for every cycle, not to a depth.
SURVIVOR_PROOF_DIR     ?= $(PROVE_DIR)/survivors
SURVIVOR_PROOF_THREADS  = 4
SURVIVOR_PROOF_BUDGET  ?= 1800

.PHONY: prove-survivors prove-survivors-bad prove-survivors-bad-upd_bin prove-survivors-bad-rd_sum \
        prove-survivors-bad-offered

# prove_survivor NAME,MUTANT,MASK,EXIT: the proofs of skua_lane with MUTANT,
# rd_sum masked when MASK is 1, in SURVIVOR_PROOF_DIR/NAME. The proof
# against the unmutated partition must end in EXIT. eqcheck refuses paths
# through a link and inputs in its working folder, so it runs in the real
# folder with its inputs in in/.
define prove_survivor
@rm -rf $(SURVIVOR_PROOF_DIR)/$(1) && mkdir -p $(SURVIVOR_PROOF_DIR)/$(1)/mutant $(SURVIVOR_PROOF_DIR)/$(1)/in
@echo "proof of skua_lane with mutant $(2) against the unmutated partition in $(SURVIVOR_PROOF_DIR)/$(1)"
@test -n "$(filter rtl/skua_lane.sv,$(LANE_FILES))" \
  || { echo "prove-survivors: rtl/skua_lane.sv is not among the partition's files"; exit 1; }

@python3 tests/survivors/mutate.py $(2) $(SURVIVOR_PROOF_DIR)/$(1)/mutant.sv
@awk -v folder=$(SURVIVOR_PROOF_DIR)/$(1)/mutant -v files="$(LANE_FILES)" \
  'BEGIN {count = split(files, list, " "); for (i = 1; i <= count; i++) lane[list[i]] = 1} \
   /^\/\/ rtl\/[a-z0-9_]+\.sv as changed for the mutant$$/ {copy = ($$2 in lane) ? folder "/" substr($$2, 5) : ""} \
   copy != "" {print > copy}' $(SURVIVOR_PROOF_DIR)/$(1)/mutant.sv
@test -f $(SURVIVOR_PROOF_DIR)/$(1)/mutant/skua_lane.sv \
  || { echo "prove-survivors: mutant $(2) has no copy of rtl/skua_lane.sv"; exit 1; }
@sed -i 's/^module skua_lane_mutant /module skua_lane /' $(SURVIVOR_PROOF_DIR)/$(1)/mutant/skua_lane.sv
@test "$$(grep -c '^module skua_lane ' $(SURVIVOR_PROOF_DIR)/$(1)/mutant/skua_lane.sv)" = 1 \
  || { echo "prove-survivors: mutant $(2) gives no module skua_lane"; exit 1; }
@! tail -n +2 $(SURVIVOR_PROOF_DIR)/$(1)/mutant/skua_lane.sv | cmp -s - rtl/skua_lane.sv \
  || { echo "prove-survivors: mutant $(2) changes nothing in rtl/skua_lane.sv"; exit 1; }
@for file in $(LANE_FILES); do \
  copy=$(SURVIVOR_PROOF_DIR)/$(1)/mutant/$$(basename $$file); \
  if [ $$file = rtl/skua_lane.sv ]; then echo $$copy; else echo $$file; [ ! -f $$copy ] || echo $$copy; fi; \
done > $(SURVIVOR_PROOF_DIR)/$(1)/files.txt
@echo tests/survivors/lane_observed.sv >> $(SURVIVOR_PROOF_DIR)/$(1)/files.txt
@echo "mutant $(2): $$(ls $(SURVIVOR_PROOF_DIR)/$(1)/mutant | tr '\n' ' ')in place of or beside the partition's files"

@gatesyn ref --top lane_observed -G MASK_RD_SUM=$(3) $(addprefix --lib ,$(LANE_LIBS)) \
  --threads $(SURVIVOR_PROOF_THREADS) -o $(SURVIVOR_PROOF_DIR)/$(1)/in/golden.v \
  $(LANE_FILES) tests/survivors/lane_observed.sv > $(SURVIVOR_PROOF_DIR)/$(1)/ref_golden.log 2>&1 \
  || { tail -n 20 $(SURVIVOR_PROOF_DIR)/$(1)/ref_golden.log; exit 1; }
@gatesyn ref --top lane_observed -G MASK_RD_SUM=$(3) $(addprefix --lib ,$(LANE_LIBS)) \
  --threads $(SURVIVOR_PROOF_THREADS) -o $(SURVIVOR_PROOF_DIR)/$(1)/in/mutant.v \
  $$(cat $(SURVIVOR_PROOF_DIR)/$(1)/files.txt) > $(SURVIVOR_PROOF_DIR)/$(1)/ref_mutant.log 2>&1 \
  || { tail -n 20 $(SURVIVOR_PROOF_DIR)/$(1)/ref_mutant.log; exit 1; }
@gatesyn --top lane_observed -G MASK_RD_SUM=$(3) $(addprefix --lib ,$(LANE_LIBS)) --lef $(TECH_LEF) \
  --period $(PROVE_PERIOD_PS) --same-polarity --registers keep --threads $(SURVIVOR_PROOF_THREADS) \
  -o $(SURVIVOR_PROOF_DIR)/$(1)/in/net.v $$(cat $(SURVIVOR_PROOF_DIR)/$(1)/files.txt) \
  > $(SURVIVOR_PROOF_DIR)/$(1)/synth.log 2>&1 \
  || { tail -n 20 $(SURVIVOR_PROOF_DIR)/$(1)/synth.log; exit 1; }
@grep -h '\[FLOW-040\]' $(SURVIVOR_PROOF_DIR)/$(1)/synth.log

@for job in mutant golden; do \
  sed -e "s|@GOLDEN@|$$job|g; s|@BUDGET@|$(SURVIVOR_PROOF_BUDGET)|; s|@LIBERTY@|$(foreach lib,$(LANE_LIBS),'$(lib)',)|; s|,]|]|" \
      tools/prove/survivor.yaml > $(SURVIVOR_PROOF_DIR)/$(1)/$$job.yaml || exit 1; \
  ! grep -n '@[A-Z]*@' $(SURVIVOR_PROOF_DIR)/$(1)/$$job.yaml || exit 1; \
done
@cd "$$(realpath $(SURVIVOR_PROOF_DIR)/$(1))" && for job in mutant golden; do \
  start=$$(date +%s); status=0; \
  eqcheck --config $$job.yaml > $$job.log 2>&1 || status=$$?; \
  echo "$$job: $$(( $$(date +%s) - start )) s, exit $$status" >> time.txt; \
  grep -h 'Verdict' $$job.log; \
done; cat time.txt

$(if $(filter 1,$(4)),@python3 tools/prove/difference.py $(SURVIVOR_PROOF_DIR)/$(1)/golden.json \
  $(SURVIVOR_PROOF_DIR)/$(1)/golden.vcd --clock clk_core --reset rst_core_n)
@grep -qx 'mutant: [0-9]* s, exit 0' $(SURVIVOR_PROOF_DIR)/$(1)/time.txt \
  && grep -qx 'golden: [0-9]* s, exit $(4)' $(SURVIVOR_PROOF_DIR)/$(1)/time.txt \
  || { echo "prove-survivors: $(1) FAIL, the proof against the unmutated partition must end in exit $(4)"; exit 1; }
endef

prove-survivors:
	$(call prove_survivor,mutant31,31,1,0)
	@echo "prove-survivors: skua_lane with mutant 31 equals the unmutated partition where the top reads it"

# BAD INPUTS
# Mutant 6 (lane 1's bin_delay without its reset) shows at upd_bin, which
# the wrapper leaves unmasked, and mutant 31 shows at rd_sum once the mask
# is off. Mutant 8 (lane 1's offered_2 without its reset) shows at cfg_rdata
# on the partition alone, where a reset may end before a clock edge. The top
# has a synchronizer in front of the partition, which this proof leaves out.
# prove-survivors-bad passes only if all three are found different.
prove-survivors-bad:
	@status=0; \
	  for bad in upd_bin rd_sum offered; do $(MAKE) --no-print-directory prove-survivors-bad-$$bad || status=1; done; \
	  if [ $$status -ne 0 ]; then echo "prove-survivors-bad: FAIL"; else echo "prove-survivors-bad: all three mutants were found different"; fi; \
	  exit $$status

prove-survivors-bad-upd_bin:
	$(call prove_survivor,mutant6,6,1,1)

prove-survivors-bad-rd_sum:
	$(call prove_survivor,mutant31_open,31,0,1)

prove-survivors-bad-offered:
	$(call prove_survivor,mutant8,8,0,1)
