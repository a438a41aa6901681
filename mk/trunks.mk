# CLOCK TRUNK WIRES
# Every trunk net of both levels, wire for wire, against the reference of
# TRUNK_RELEASE in runs/. The references are written from that release's
# final layouts by trunk-wires-reference.
TRUNK_RELEASE       ?= 2.0
TRUNK_LANE_DEF      ?= build/skua_lane/final/skua_lane.def
TRUNK_TOP_DEF       ?= build/skua_ldm/final/skua_ldm.def
TRUNK_PARTITION_LEF ?= build/skua_lane/final/skua_lane.lef
TRUNK_DIR           ?= build/checks/trunk_wires
TRUNK_KIT            = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TRUNK_LEFS           = $(TRUNK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(TRUNK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                       $(TRUNK_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                       $(TRUNK_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
TRUNK_WIRES          = timeout $(CHECK_TIMEOUT) python3 scripts/checks/trunk_wires.py
trunk_reference      = runs/trunks-$(TRUNK_RELEASE)-$(1).txt
trunk_options        = --level $(1) --lef $(TRUNK_LEFS) $(if $(filter skua_ldm,$(1)),$(TRUNK_PARTITION_LEF))

.PHONY: check-trunk-wires check-trunk-wires-bad trunk-wires-reference

check-trunk-wires:
	@mkdir -p $(TRUNK_DIR)
	@failed=0; base=$(TRUNK_DIR); \
	  for level in skua_lane skua_ldm; do \
	    if [ $$level = skua_lane ]; then def=$(TRUNK_LANE_DEF); options="$(call trunk_options,skua_lane)"; \
	    else def=$(TRUNK_TOP_DEF); options="$(call trunk_options,skua_ldm)"; fi; \
	    $(TRUNK_WIRES) compare $$def $$options --reference runs/trunks-$(TRUNK_RELEASE)-$$level.txt \
	      --report $$base/$$level.rpt > $$base/$$level.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ]; then head -n 20 $$base/$$level.rpt 2>/dev/null; fi; \
	    $(call verdict,$$base/$$level.log,$$status,trunk_wires $$level); \
	  done; \
	  exit $$failed

trunk-wires-reference:
	$(TRUNK_WIRES) dump $(TRUNK_LANE_DEF) $(call trunk_options,skua_lane) --output $(call trunk_reference,skua_lane)
	$(TRUNK_WIRES) dump $(TRUNK_TOP_DEF) $(call trunk_options,skua_ldm) --output $(call trunk_reference,skua_ldm)

# Bad layouts: copies of the final layouts with a trunk segment of
# TRUNK_BAD_NET moved by one track, one of its vias left out, one of its
# points unreadable, the partition's clock port taken off its net, and a
# layout that does not exist. The target passes only when the comparison
# fails on each with the expected message.
TRUNK_BAD_NET ?= clknet_0_clk_core

check-trunk-wires-bad:
	@mkdir -p $(TRUNK_DIR)/bad
	@failed=0; base=$(TRUNK_DIR)/bad; \
	  for case in move:skua_ldm:$(TRUNK_BAD_NET) via:skua_ldm:$(TRUNK_BAD_NET) garble:skua_ldm:'not a number' \
	      root:skua_lane:'no net on the clock port' missing:skua_ldm:'is missing'; do \
	    change=$${case%%:*}; rest=$${case#*:}; level=$${rest%%:*}; expected=$${rest#*:}; \
	    if [ $$level = skua_lane ]; then def=$(TRUNK_LANE_DEF); options="$(call trunk_options,skua_lane)"; \
	    else def=$(TRUNK_TOP_DEF); options="$(call trunk_options,skua_ldm)"; fi; \
	    rm -f $$base/$$change.def; \
	    if [ $$change != missing ]; then \
	      $(TRUNK_WIRES) spoil $$def $$options --change $$change --net $(TRUNK_BAD_NET) --output $$base/$$change.def \
	        > $$base/$$change.spoil.log 2>&1 || { tail -n 1 $$base/$$change.spoil.log; failed=1; continue; }; \
	      cat $$base/$$change.spoil.log; \
	    fi; \
	    $(TRUNK_WIRES) compare $$base/$$change.def $$options --reference runs/trunks-$(TRUNK_RELEASE)-$$level.txt \
	      > $$base/$$change.log 2>&1; status=$$?; \
	    line=$$(grep -h '^FAIL ' $$base/$$change.log | tail -n 1); \
	    case "$$line" in *"$$expected"*) ok=$$status;; *) ok=0;; esac; \
	    if [ $$ok -ne 0 ]; then echo "failed as it must, $$change: $$line"; \
	    else echo "FAIL trunk_wires bad $$change: status $$status, no FAIL line with '$$expected', see $$base/$$change.log"; \
	      failed=1; fi; \
	    rm -f $$base/$$change.def; \
	  done; \
	  if [ $$failed -eq 0 ]; then echo "pass trunk_wires bad: every bad layout failed"; fi; \
	  exit $$failed

# SPARE FLIP-FLOPS
# Every spare flip-flop of LEVEL with its clock path, or, when its clock is
# tied, the nearest ungated leaf with room of its domain, as a CSV in OUT.
# A tied flop fails without such a leaf within SPARE_REACH um, unless no
# ungated register of any clock stands that near (no domain). The
# transitions come from a placement estimate unless SPARE_SPEF names an
# extraction.
LEVEL               ?= skua_ldm
SPARE_DEF           ?= build/$(LEVEL)/final/$(LEVEL).def
SPARE_SPEF          ?=
SPARE_REACH         ?= 200
SPARE_DIR           ?= $(CHECKS_DIR)/spare_flops
OUT                 ?= $(SPARE_DIR)/$(LEVEL).csv
SPARE_PARTITION_LEF ?= $(CHECK_PARTITION_LEF)
SPARE_PARTITION_LIB ?= $(subst %,slow,$(CHECK_PARTITION_LIB))
spare_views          = $(if $(filter skua_ldm,$(LEVEL)),PARTITION_LEF=$(SPARE_PARTITION_LEF) PARTITION_LIB=$(SPARE_PARTITION_LIB))

.PHONY: spare-flops spare-flops-test picture-spares

spare-flops:
	@test -n "$(CHECK_STA)" || { echo "checks: no timing engine is set (CHECK_STA)"; exit 1; }
	@mkdir -p $(dir $(OUT))
	@failed=0; log=$(basename $(OUT)).log; rm -f $(OUT); \
	  LEVEL=$(LEVEL) DEF=$(SPARE_DEF) CSV=$(OUT) SPEF=$(SPARE_SPEF) REACH=$(SPARE_REACH) $(spare_views) \
	    timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/checks/spare_flops.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(leaves|  )' $$log; \
	  $(call verdict,$$log,$$status,spare_flops $(LEVEL)); \
	  test -s $(OUT) && echo "spare flip-flops: $(OUT)"; \
	  exit $$failed

# Test layouts: copies of SPARE_TEST_SOURCE with its own spares removed and
# test spares added by the script's TEST_SPARES mode. The good one (a flop on
# a new ungated leaf, a tied flop) must pass with the expected rows, the
# gated one (a flop on a gated leaf and one on a full leaf) must fail on
# both, and the one without spares must fail. The picture must draw the
# gated one and refuse the one without spares.
SPARE_TEST_SOURCE ?= build/skua_ldm/final/skua_ldm.def
SPARE_TEST_DIR    ?= $(SPARE_DIR)/test

spare-flops-test:
	@test -n "$(CHECK_STA)" || { echo "checks: no timing engine is set (CHECK_STA)"; exit 1; }
	@mkdir -p $(SPARE_TEST_DIR)
	@failed=0; base=$(SPARE_TEST_DIR); \
	  for case in none good gated; do \
	    LEVEL=skua_ldm DEF=$(SPARE_TEST_SOURCE) TEST_SPARES=$$case TEST_DEF=$$base/skua_ldm_$$case.def \
	      PARTITION_LEF=$(SPARE_PARTITION_LEF) PARTITION_LIB=$(SPARE_PARTITION_LIB) \
	      timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/checks/spare_flops.tcl > $$base/$$case.add.log 2>&1 \
	      || { tail -n 3 $$base/$$case.add.log; echo "FAIL spare_flops test: $$case layout not written"; exit 1; }; \
	    grep -h '^test spares: [0-9s]' $$base/$$case.add.log; \
	    $(MAKE) --no-print-directory spare-flops LEVEL=skua_ldm SPARE_DEF=$$base/skua_ldm_$$case.def \
	      OUT=$$base/$$case.csv > $$base/$$case.out 2>&1; echo "$$?" > $$base/$$case.status; \
	    grep -hE '^(pass|FAIL|  )' $$base/$$case.out; \
	  done; \
	  good=$$base/good.csv; gated=$$base/gated.csv; \
	  if [ "$$(cat $$base/good.status)" = 0 ] \
	    && awk -F, '$$1 == "spare_c90_sdfrbpq_1_0" && $$7 == "leaf" && $$9 == "no" && $$18 == "ok"' $$good | grep -q . \
	    && awk -F, '$$1 == "spare_c90_sdfrbpq_1_1" && $$7 == "tied" && $$13 != "" && $$18 == "ok"' $$good | grep -q .; then \
	    echo "passed as it must: good, one flop on an ungated leaf, one tied with a leaf offered"; \
	  else echo "FAIL spare_flops test: the good layout did not pass with the expected rows, see $$good"; failed=1; fi; \
	  if [ "$$(cat $$base/gated.status)" != 0 ] && grep -q '^FAIL spare_flops' $$base/gated.out \
	    && awk -F, '$$1 == "spare_c91_sdfrbpq_1_0" && $$9 == "yes" && $$18 ~ /clock gate/' $$gated | grep -q . \
	    && awk -F, '$$1 == "spare_c91_sdfrbpq_1_1" && $$11 == 9 && $$18 ~ /fanout 9/' $$gated | grep -q .; then \
	    echo "failed as it must: gated, one flop below a clock gate and one on a leaf of 9"; \
	  else echo "FAIL spare_flops test: the gated layout did not fail on both flops, see $$gated"; failed=1; fi; \
	  if [ "$$(cat $$base/none.status)" != 0 ] && grep -q '^FAIL spare_flops.*no instance named' $$base/none.out; then \
	    echo "failed as it must: none, no spare cell"; \
	  else echo "FAIL spare_flops test: the layout without spares did not fail"; failed=1; fi; \
	  if $(MAKE) --no-print-directory picture-spares LEVEL=skua_ldm SPARE_DEF=$$base/skua_ldm_gated.def \
	      SPARE_PICTURE=$$base/skua_ldm_spares.png > $$base/picture.out 2>&1 && test -s $$base/skua_ldm_spares.png; then \
	    tail -n 1 $$base/picture.out; \
	  else cat $$base/picture.out; echo "FAIL spare_flops test: no picture of the gated layout"; failed=1; fi; \
	  if $(MAKE) --no-print-directory picture-spares LEVEL=skua_ldm SPARE_DEF=$$base/skua_ldm_none.def \
	      SPARE_PICTURE=$$base/none.png > $$base/picture_none.out 2>&1; then \
	    echo "FAIL spare_flops test: a picture of a layout without spares"; failed=1; \
	  else echo "failed as it must: picture of none, $$(grep -h 'no instance' $$base/picture_none.out)"; fi; \
	  if [ $$failed -eq 0 ]; then echo "pass spare_flops test"; fi; \
	  exit $$failed

# PICTURE OF THE SPARES
# The level's cells in grey, blocks in blue, spare cells in red and a frame
# around each cluster, named by its cluster (c07 for spare_c07_*).
SPARE_PICTURE ?= $(PICTURE_DIR)/$(LEVEL)_spares.png

picture-spares:
	@mkdir -p $(dir $(SPARE_PICTURE))
	@rm -f $(SPARE_PICTURE)
	$(PICTURE_PYTHON) scripts/spare_image.py $(SPARE_DEF) --lef $(PICTURE_LEFS) --out $(SPARE_PICTURE)
