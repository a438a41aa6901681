# BASE LAYERS
# A level's digest holds every component of its final DEF and a hash of each
# base layer of its filled GDS. check-base-digest compares the rebuilt
# layouts with the committed digests of the release whose base they are
# (eco/base-RELEASE-LEVEL.digest, release 2.0's by default), and
# check-base-layers compares the base layers of two filled GDS files by
# geometry.
BASE_DIR          ?= build/checks/base
BASE_PYTHON       ?= $(PYTHON_EXE)
BASE_THREADS      ?= 4
BASE_TIMEOUT      ?= 1800
BASE_SHOW         ?= 10
BASE_LANE_DEF     ?= build/skua_lane/final/skua_lane.def
BASE_LANE_GDS     ?= build/skua_lane/final/skua_lane_filled.gds
BASE_TOP_DEF      ?= build/skua_ldm/final/skua_ldm.def
BASE_TOP_GDS      ?= build/skua_ldm/final/skua_ldm_filled.gds
BASE_LANE_DIGEST  ?= eco/base-2.0-skua_lane.digest
BASE_TOP_DIGEST   ?= eco/base-2.0-skua_ldm.digest
BASE_DIGEST        = timeout $(BASE_TIMEOUT) $(BASE_PYTHON) scripts/checks/base_digest.py
BASE_COMPARE       = timeout $(BASE_TIMEOUT) $(BASE_PYTHON) scripts/checks/base_compare.py
base_def           = $(if $(filter skua_lane,$(1)),$(BASE_LANE_DEF),$(BASE_TOP_DEF))
base_gds           = $(if $(filter skua_lane,$(1)),$(BASE_LANE_GDS),$(BASE_TOP_GDS))

# base_verdict LOG,STATUS,WHAT: the script's last pass or FAIL line; a pass
# with a non-zero status, a time-out or a run without either line fails
base_verdict = line=$$(grep -hE '^(pass|FAIL) ' $(1) | tail -n 1); \
  if [ $(2) -eq 0 ] && [ "$${line%% *}" = pass ]; then echo "$$line"; \
  elif [ $(2) -eq 124 ] || [ $(2) -eq 142 ]; then echo "FAIL $(3): timed out after $(BASE_TIMEOUT) s, see $(1)"; failed=1; \
  elif [ "$${line%% *}" = FAIL ]; then echo "$$line"; failed=1; \
  else echo "FAIL $(3): ended with status $(2) and no FAIL line, see $(1)"; failed=1; fi

.PHONY: base-digest check-base-digest check-base-layers check-base-digest-bad check-base-layers-bad

base-digest:
	@test -n "$(BASE_PYTHON)" || { echo "FAIL base_digest: no Python with the klayout module is set (BASE_PYTHON)"; exit 1; }
	@case "$(if $(filter command line environment,$(origin LEVEL)),$(LEVEL))" in skua_lane|skua_ldm) ;; \
	  *) echo "FAIL base_digest: name the level on the command line (LEVEL=skua_lane or LEVEL=skua_ldm)"; exit 1;; esac
	@test -n "$(DIGEST)" || { echo "FAIL base_digest: name the digest to write (DIGEST=path)"; exit 1; }
	@mkdir -p $(BASE_DIR)
	@failed=0; log=$(BASE_DIR)/$(LEVEL).write.log; start=$$(date +%s); \
	  $(BASE_DIGEST) write --def $(call base_def,$(LEVEL)) --gds $(call base_gds,$(LEVEL)) --top $(LEVEL) \
	    --output $(DIGEST) --threads $(BASE_THREADS) --timeout $(BASE_TIMEOUT) > $$log 2>&1; status=$$?; \
	  echo "base digest $(LEVEL): $$(( $$(date +%s) - start )) s"; \
	  $(call base_verdict,$$log,$$status,base_digest $(LEVEL)); \
	  exit $$failed

check-base-digest:
	@test -n "$(BASE_PYTHON)" || { echo "FAIL base_digest: no Python with the klayout module is set (BASE_PYTHON)"; exit 1; }
	@mkdir -p $(BASE_DIR)
	@failed=0; \
	  for level in skua_lane skua_ldm; do \
	    if [ $$level = skua_lane ]; then def=$(BASE_LANE_DEF); gds=$(BASE_LANE_GDS); digest=$(BASE_LANE_DIGEST); \
	    else def=$(BASE_TOP_DEF); gds=$(BASE_TOP_GDS); digest=$(BASE_TOP_DIGEST); fi; \
	    log=$(BASE_DIR)/$$level.compare.log; start=$$(date +%s); \
	    $(BASE_DIGEST) compare --def $$def --gds $$gds --top $$level --digest $$digest \
	      --output $(BASE_DIR)/$$level.digest --show $(BASE_SHOW) --threads $(BASE_THREADS) \
	      --timeout $(BASE_TIMEOUT) > $$log 2>&1; status=$$?; \
	    echo "base digest $$level: $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -ne 0 ]; then grep -vE '^(pass|FAIL) ' $$log | grep -vE '^ +\S+ [0-9]+/[0-9]+ ' | head -n 40; fi; \
	    $(call base_verdict,$$log,$$status,base_digest $$level); \
	  done; \
	  exit $$failed

check-base-layers:
	@test -n "$(BASE_PYTHON)" || { echo "FAIL base_compare: no Python with the klayout module is set (BASE_PYTHON)"; exit 1; }
	@test -n "$(BASE_A)" && test -n "$(BASE_B)" || { echo "FAIL base_compare: name both GDS files (BASE_A=... BASE_B=...)"; exit 1; }
	@mkdir -p $(BASE_DIR)
	@failed=0; log=$(BASE_DIR)/layers.log; \
	  $(BASE_COMPARE) $(BASE_A) $(BASE_B) --report $(BASE_DIR)/layers.rpt --threads $(BASE_THREADS) \
	    --timeout $(BASE_TIMEOUT) > $$log 2>&1; status=$$?; \
	  grep -vE '^(pass|FAIL) ' $$log; \
	  $(call base_verdict,$$log,$$status,base_compare); \
	  exit $$failed

# BAD INPUTS
# Copies of the partition's final layout with one logic cell moved by one
# site in the DEF and one Activ shape moved by 5 nm in the GDS. Each case
# must fail with the message given after its name, and the targets pass
# only then. The digest of the unchanged partition is written first.
BASE_BAD = $(BASE_DIR)/bad

$(BASE_BAD)/skua_lane.digest $(BASE_BAD)/moved.def $(BASE_BAD)/moved.gds &: $(BASE_LANE_DEF) $(BASE_LANE_GDS)
	@mkdir -p $(BASE_BAD)
	@$(BASE_DIGEST) spoil --def $(BASE_LANE_DEF) --gds $(BASE_LANE_GDS) --top skua_lane \
	  --out-def $(BASE_BAD)/moved.def --out-gds $(BASE_BAD)/moved.gds > $(BASE_BAD)/spoil.log 2>&1 \
	  || { cat $(BASE_BAD)/spoil.log; echo "FAIL base bad inputs: the spoiled copies were not written"; exit 1; }
	@cat $(BASE_BAD)/spoil.log
	@$(BASE_DIGEST) write --def $(BASE_LANE_DEF) --gds $(BASE_LANE_GDS) --top skua_lane \
	  --output $(BASE_BAD)/skua_lane.digest --threads $(BASE_THREADS) > $(BASE_BAD)/write.log 2>&1 \
	  || { tail -n 1 $(BASE_BAD)/write.log; echo "FAIL base bad inputs: the partition's digest was not written"; exit 1; }
	@grep -v '^layer\|^component' $(BASE_BAD)/skua_lane.digest > $(BASE_BAD)/no_layers.digest; \
	  grep '^component' $(BASE_BAD)/skua_lane.digest >> $(BASE_BAD)/no_layers.digest
	@sed -n '1,/^END COMPONENTS/p' $(BASE_LANE_DEF) | head -n -1000 > $(BASE_BAD)/cut.def

BASE_MOVED_FAIL = 'components moved 1, with another master 0, added 0, removed 0; layers differing: Activ 1/0'

# base_expect CASE,EXPECTED: the case's log must hold a FAIL line with
# EXPECTED and a non-zero status
base_expect = line=$$(grep -h '^FAIL ' $(BASE_BAD)/$(1).log | tail -n 1); \
  case "$$line" in *$(2)*) ok=$$status;; *) ok=0;; esac; \
  if [ $$ok -ne 0 ]; then echo "failed as it must, $(1): $$line"; \
  else echo "FAIL base bad $(1): status $$status, no FAIL line with $(2), see $(BASE_BAD)/$(1).log"; failed=1; fi

check-base-digest-bad: $(BASE_BAD)/skua_lane.digest
	@failed=0; base=$(BASE_BAD); lane="--top skua_lane --threads $(BASE_THREADS) --show $(BASE_SHOW)"; \
	  $(BASE_DIGEST) compare --def $$base/moved.def --gds $$base/moved.gds --digest $$base/skua_lane.digest $$lane \
	    > $$base/moved.log 2>&1; status=$$?; \
	  grep -vE '^(pass|FAIL) ' $$base/moved.log | grep -vE '^ +\S+ [0-9]+/[0-9]+ '; \
	  $(call base_expect,moved,$(BASE_MOVED_FAIL)); \
	  $(BASE_DIGEST) compare --def $$base/missing.def --gds $(BASE_LANE_GDS) --digest $$base/skua_lane.digest $$lane \
	    > $$base/missing.log 2>&1; status=$$?; \
	  $(call base_expect,missing,'missing.def is missing'); \
	  $(BASE_DIGEST) compare --def $(BASE_LANE_DEF) --gds $(BASE_LANE_GDS) --digest $$base/no_layers.digest $$lane \
	    > $$base/no_layers.log 2>&1; status=$$?; \
	  $(call base_expect,no_layers,'holds no base layer'); \
	  $(BASE_DIGEST) compare --def $$base/cut.def --gds $(BASE_LANE_GDS) --digest $$base/skua_lane.digest $$lane \
	    > $$base/cut.log 2>&1; status=$$?; \
	  $(call base_expect,cut,'ends inside its COMPONENTS section'); \
	  $(BASE_DIGEST) compare --def $(BASE_LANE_DEF) --gds $(BASE_LANE_GDS) --digest $$base/skua_lane.digest $$lane \
	    --timeout 5 > $$base/slow.log 2>&1; status=$$?; \
	  if [ $$status -eq 142 ]; then echo "failed as it must, slow: stopped by its own 5 s time limit"; \
	  else echo "FAIL base bad slow: status $$status under a 5 s time limit"; failed=1; fi; \
	  if [ $$failed -eq 0 ]; then echo "pass base_digest bad: every bad input failed"; fi; \
	  exit $$failed

check-base-layers-bad: $(BASE_BAD)/skua_lane.digest
	@failed=0; base=$(BASE_BAD); \
	  $(BASE_COMPARE) $(BASE_LANE_GDS) $$base/moved.gds --report $$base/layers_moved.rpt --threads $(BASE_THREADS) \
	    > $$base/layers_moved.log 2>&1; status=$$?; \
	  grep -vE '^(pass|FAIL) ' $$base/layers_moved.log; \
	  $(call base_expect,layers_moved,'1 of 16 base layers differ: Activ 1/0'); \
	  $(BASE_COMPARE) $(BASE_LANE_GDS) $$base/missing.gds --report $$base/layers_missing.rpt \
	    > $$base/layers_missing.log 2>&1; status=$$?; \
	  $(call base_expect,layers_missing,'missing.gds is missing'); \
	  if [ $$failed -eq 0 ]; then echo "pass base_compare bad: every bad input failed"; fi; \
	  exit $$failed
