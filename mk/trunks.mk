# CLOCK TRUNK WIRES
# Every trunk net of both levels, wire for wire, against the reference of
# TRUNK_RELEASE in runs/. The references are written from that release's
# final layouts by trunk-wires-reference.
TRUNK_RELEASE       ?= 1.2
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
