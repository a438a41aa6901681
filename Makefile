.DEFAULT_GOAL := ci

# SIGNATURES
# Every synthesis, layout and view stage depends on a signature of its inputs
# instead of on their dates. scripts/signature.py writes STAGE.sha from the
# stage's settings, its tool's version and a hash of each file that it reads,
# and rewrites it only when that changes, so its date moves only on a real
# change. Its rule has the target STAGE.sha.check, a stamp of the last check.
# The check runs while make expands that rule's recipe, which is then empty
# unless the check failed, so that an up-to-date stage prints nothing under
# make -n. A dry run writes STAGE.sha.dry and compares that instead.
DRY := $(if $(findstring n,$(firstword -$(MAKEFLAGS))),.dry)

.PHONY: FORCE
FORCE:

%.sha$(DRY): %.sha.check FORCE
	+@$(NOTHING)

# sign SOURCES,SETTINGS,TOOL: the recipe of a signature rule, whose line must
# begin with a + so that make reads the signature's date again under -n and
# -t. The rule's prerequisites are the inputs that other rules make, SOURCES
# the committed and kit files, and TOOL prints the tool's version.
sign = $(eval SIGN_OUTPUT := $(shell python3 scripts/signature.py $(@:.check=) \
         $(if $(DRY),--dry --remade '$(filter-out FORCE,$?)') --settings '$(strip $(2))' \
         $(if $(3),--tool '$(3)') $(filter-out FORCE,$^) $(1) 2>&1))$(eval SIGN_STATUS := $(.SHELLSTATUS)) \
       $(if $(SIGN_OUTPUT),$(info $(SIGN_OUTPUT)))$(if $(filter 0,$(SIGN_STATUS)),,@exit 1)

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

PLACED_LANE_DEF = build/skua_lane/place/skua_lane_placed.def
TOP_SYNTH_NETLIST = build/skua_ldm/synth/skua_ldm.v

.PHONY: ci

# CI
# Each step runs on its own, in order. A step whose target or script is not
# there yet stops the run.
ci:
	signoff lock
	python3 scripts/derive_derates.py --check
	python3 scripts/check_grade.py --self-test
	python3 model/test_model.py
	signoff run signoff/skua_ldm.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/skua_lane.toml --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory bench-control
	$(MAKE) --no-print-directory place-lane
	$(MAKE) --no-print-directory equiv-place
	signoff run signoff/skua_lane.toml --early $(PLACED_LANE_DEF)
	$(MAKE) --no-print-directory $(TOP_SYNTH_NETLIST)
	signoff run signoff/skua_ldm.toml --early $(TOP_SYNTH_NETLIST)
	$(MAKE) --no-print-directory check-floorplan

# SIGN-OFF
# Both levels are rebuilt to GDS by the layout targets, stage by stage:
# placement with the spares, clock tree and hold repair, decap, global
# route, detailed route, then the top's hold ECO, fill and views. The
# partition is finished first, so that every stage of the top reads its
# final views. The sign-off command judges both levels, each in a whole
# run, and the project's own checks follow. Every step runs even after a
# failure, and the target fails if any of them failed. The checks' make is named through CHECKS_MAKE, so that make -n
# prints the sign-off runs instead of starting them.
.PHONY: signoff checks checks-metal-change

CHECKS_MAKE = $(MAKE)
LANE_STAGES = synth-lane place-lane cts-lane decap-lane global-lane route-lane final-lane views-lane
TOP_STAGES  = synth-top place-top cts-top decap-top global-top route-top eco-top final-top

signoff:
	@$(MAKE) --no-print-directory $(LANE_STAGES)
	@$(MAKE) --no-print-directory $(TOP_STAGES) TOP_LANE_VIEWS=build/skua_lane/final TOP_BASE_VIEWS=build/skua_lane/final
	@status=0; \
	  signoff run signoff/skua_lane.toml || status=1; \
	  signoff run $(SIGNOFF_TOP) || status=1; \
	  $(CHECKS_MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || status=1; \
	  if [ $$status -ne 0 ]; then echo "signoff: FAIL"; else echo "signoff: every step passed"; fi; \
	  exit $$status

SIGNOFF_TOP    ?= signoff/skua_ldm.toml
SIGNOFF_CHECKS ?= checks

# CHECKS
# Each script of scripts/checks measures what the sign-off command leaves
# out. By default they read the final layouts and the sign-off runs'
# netlists and parasitics; the CHECK_* variables point them at other data,
# and a % in a parasitics or view path stands for the corner.
CHECKS_DIR           = build/checks
CHECK_SIGNOFF        = build/signoff
CHECK_LANE_DEF      ?= build/skua_lane/final/skua_lane.def
CHECK_TOP_DEF       ?= build/skua_ldm/final/skua_ldm.def
CHECK_TOP_GDS       ?= build/skua_ldm/final/skua_ldm_filled.gds
CHECK_PARTITION_LEF ?= build/skua_lane/final/skua_lane.lef
CHECK_PARTITION_LIB ?= build/skua_lane/final/skua_lane_%.lib
CHECK_LANE_NETLIST  ?= $(CHECK_SIGNOFF)/skua_lane/layout/final.v
CHECK_TOP_NETLIST   ?= $(CHECK_SIGNOFF)/skua_ldm/layout/final.v
CHECK_LANE_SPEF     ?= $(CHECK_SIGNOFF)/skua_lane/parasitics/%.spef
CHECK_TOP_SPEF      ?= $(CHECK_SIGNOFF)/skua_ldm/parasitics/%.spef
CHECK_CLOCK_TREE    ?= built
CHECK_CORNERS        = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
CHECK_MODES          = func shift
CHECK_TIMEOUT        = 3600
CHECK_PYTHON        ?= $(PYTHON_EXE)

# The trunk wires and the base digest are compared with a released base,
# release 2.0's by default, so they join the checks of a metal-only change
# on it (TRUNK_RELEASE and BASE_*_DIGEST name the release) and not those of
# a new base.
checks: check-clock-slew check-clock-trunks check-tm2-spacing check-floorplan-figures \
    check-slack-table check-flat-timing check-views check-scan check-reset-x check-current-density check-fill-timing \
    check-survivors check-spare-flops check-phase-minimum check-xfifo-reset check-xfifo-reset-bad \
    check-link-reset check-link-reset-bad

checks-metal-change: checks check-trunk-wires check-base-digest

.PHONY: check-clock-slew check-clock-trunks check-tm2-spacing check-floorplan-figures \
    check-slack-table check-flat-timing check-views check-current-density check-spare-flops

# Every spare flip-flop of both levels with its clock, or the leaf that an
# ECO would give it.
check-spare-flops:
	@failed=0; \
	for level in skua_lane skua_ldm; do \
	  $(MAKE) --no-print-directory spare-flops LEVEL=$$level OUT=$(CHECKS_DIR)/spare_flops/$$level.csv \
	    SPARE_SPEF=$(CHECK_SIGNOFF)/$$level/parasitics/slow_1p08V_125C.spef || failed=1; \
	done; exit $$failed

# verdict LOG,STATUS,WHAT: the script's pass or FAIL line; a pass with a
# non-zero status, or a run without either line, fails
verdict = line=$$(grep -hE '^(pass|FAIL) ' $(1) | tail -n 1); \
  if [ $(2) -eq 0 ] && [ "$${line%% *}" = pass ]; then echo "$$line"; \
  elif [ "$${line%% *}" = FAIL ]; then echo "$$line"; failed=1; \
  else echo "FAIL $(3): ended with status $(2) and no FAIL line, see $(1)"; failed=1; fi

# each_view SCRIPT,FOLDER,AFTER: the timing engine runs the script once for
# every level, mode and corner; AFTER runs before the verdict
define each_view
	@test -n "$(CHECK_STA)" || { echo "checks: no timing engine is set (CHECK_STA)"; exit 1; }
	@mkdir -p $(2)
	@failed=0; \
	for level in skua_lane skua_ldm; do \
	  for mode in $(CHECK_MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	      role=$${corner%%:*}; name=$${corner#*:}; base=$(2)/$${level}_$${mode}_$$role; \
	      if [ $$level = skua_lane ]; then \
	        views="DEF=$(CHECK_LANE_DEF) SPEF=$(subst %,$$name,$(CHECK_LANE_SPEF))"; \
	      else \
	        views="DEF=$(CHECK_TOP_DEF) SPEF=$(subst %,$$name,$(CHECK_TOP_SPEF)) \
	          PARTITION_LEF=$(CHECK_PARTITION_LEF) PARTITION_LIB=$(subst %,$$role,$(CHECK_PARTITION_LIB))"; \
	      fi; \
	      env $$views LEVEL=$$level MODE=$$mode CORNER=$$role CLOCK_TREE=$(CHECK_CLOCK_TREE) REPORT=$$base.rpt \
	        timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/checks/$(1) > $$base.log 2>&1; status=$$?; \
	      $(call verdict,$$base.log,$$status,$(1) $$level $$mode $$role); \
	    done; \
	  done; \
	done; \
	$(3) exit $$failed
endef

check-clock-slew:
	$(call each_view,clock_slew.tcl,$(CHECKS_DIR)/clock_slew)

# The table gathers every session's row, also when one of them failed.
SLACK_TABLE  = $(CHECKS_DIR)/slack_table.csv
SLACK_PORTS  = $(CHECKS_DIR)/slack_table_ports.csv
SLACK_PORTS_HEADER = level,mode,corner,inputs,hold fresh,hold aged
SLACK_HEADER = level,mode,corner,setup fresh,setup TNS fresh,setup aged,setup TNS aged,hold fresh,hold TNS fresh,hold aged,hold TNS aged
slack_rows   = { echo "$(SLACK_HEADER)"; for level in skua_lane skua_ldm; do for mode in $(CHECK_MODES); do \
                 for corner in $(CHECK_CORNERS); do cat $(CHECKS_DIR)/slack_table/$${level}_$${mode}_$${corner%%:*}.rpt \
                 2>/dev/null; done; done; done; } > $(SLACK_TABLE); \
               echo "slack table: $(SLACK_TABLE), commit $$(git rev-parse --short HEAD)"; \
               { echo "$(SLACK_PORTS_HEADER)"; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
                 cat $(CHECKS_DIR)/slack_table/skua_ldm_$${mode}_$${corner%%:*}.ports 2>/dev/null; done; done; } \
                 > $(SLACK_PORTS); echo "slack table of the ports into the partitions: $(SLACK_PORTS)";

check-slack-table:
	@rm -f $(CHECKS_DIR)/slack_table/*.rpt $(CHECKS_DIR)/slack_table/*.ports
	$(call each_view,slack_table.tcl,$(CHECKS_DIR)/slack_table,$(slack_rows))

check-clock-trunks:
	@test -n "$(CHECK_STA)" || { echo "checks: no timing engine is set (CHECK_STA)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/clock_trunks
	@failed=0; base=$(CHECKS_DIR)/clock_trunks; \
	  LEVEL=skua_lane DEF=$(CHECK_LANE_DEF) REPORT=$$base/skua_lane.rpt \
	    timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/checks/clock_trunks.tcl > $$base/skua_lane.log 2>&1; status=$$?; \
	  $(call verdict,$$base/skua_lane.log,$$status,clock_trunks skua_lane); \
	  LEVEL=skua_ldm DEF=$(CHECK_TOP_DEF) PARTITION_LEF=$(CHECK_PARTITION_LEF) REPORT=$$base/skua_ldm.rpt \
	    timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/checks/clock_trunks.tcl > $$base/skua_ldm.log 2>&1; status=$$?; \
	  $(call verdict,$$base/skua_ldm.log,$$status,clock_trunks skua_ldm); \
	  exit $$failed

check-floorplan-figures:
	@test -n "$(CHECK_STA)" || { echo "checks: no timing engine is set (CHECK_STA)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/floorplan_figures
	@failed=0; base=$(CHECKS_DIR)/floorplan_figures/skua_ldm; \
	  DEF=$(CHECK_TOP_DEF) PARTITION_LEF=$(CHECK_PARTITION_LEF) PARTITION_DEF=$(CHECK_LANE_DEF) REPORT=$$base.rpt \
	    timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/checks/floorplan_figures.tcl > $$base.log 2>&1; status=$$?; \
	  test -s $$base.rpt && cat $$base.rpt; \
	  $(call verdict,$$base.log,$$status,floorplan_figures); \
	  exit $$failed

check-tm2-spacing:
	@test -n "$(CHECK_PYTHON)" || { echo "checks: no Python with the klayout module is set (CHECK_PYTHON)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/tm2_spacing
	@failed=0; base=$(CHECKS_DIR)/tm2_spacing/skua_ldm; \
	  timeout $(CHECK_TIMEOUT) $(CHECK_PYTHON) scripts/checks/tm2_spacing.py $(CHECK_TOP_GDS) --top skua_ldm \
	    --report $$base.rpt > $$base.log 2>&1; status=$$?; \
	  $(call verdict,$$base.log,$$status,tm2_spacing); \
	  exit $$failed

# The top's own power by unit and kind of cell, from the sign-off run's
# power of each instance and the final netlist that the run exported with
# it. It fails unless its total is the run's block power less the
# partitions, within 0.5%.
POWER_BY_UNIT_DIR   = $(CHECKS_DIR)/power_by_unit
POWER_BY_UNIT_NOTE ?=

.PHONY: power-by-unit
power-by-unit:
	@mkdir -p $(POWER_BY_UNIT_DIR)
	@python3 scripts/power_by_unit.py $(CHECK_SIGNOFF)/skua_ldm/power/instances.tsv $(CHECK_TOP_NETLIST) \
	  --report $(CHECK_SIGNOFF)/skua_ldm/report.json --csv $(POWER_BY_UNIT_DIR)/skua_ldm.csv \
	  $(if $(POWER_BY_UNIT_NOTE),--note "$(POWER_BY_UNIT_NOTE)")

# The top's netlist with the partition's linked in, once for each mode and
# corner.
check-flat-timing:
	@test -n "$(CHECK_STA)" || { echo "checks: no timing engine is set (CHECK_STA)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@failed=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    role=$${corner%%:*}; name=$${corner#*:}; base=$(CHECKS_DIR)/flat_timing/$${mode}_$$role; \
	    TOP_NETLIST=$(CHECK_TOP_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	    TOP_SPEF=$(subst %,$$name,$(CHECK_TOP_SPEF)) LANE_SPEF=$(subst %,$$name,$(CHECK_LANE_SPEF)) \
	    MODE=$$mode CORNER=$$role CLOCK_TREE=$(CHECK_CLOCK_TREE) REPORT=$$base.rpt \
	      timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/checks/flat_timing.tcl > $$base.log 2>&1; status=$$?; \
	    $(call verdict,$$base.log,$$status,flat_timing $$mode $$role); \
	  done; \
	done; \
	exit $$failed

# PARTITION VIEWS
# Each of the partition's timing views against the partition's netlist on
# the sign-off extraction of the same corner, port by port, one session a
# corner and side. CHECK_PARTITION_LIB names the views and
# CHECK_VIEW_LIBRARY the library that each must hold.
VIEW_CHECK_DIR      = $(CHECKS_DIR)/views
CHECK_LANE_SDC     ?= constraints/skua_lane_func.sdc
CHECK_VIEW_LIBRARY ?= skua_lane_%

check-views:
	@test -n "$(CHECK_STA)" || { echo "checks: no timing engine is set (CHECK_STA)"; exit 1; }
	@rm -rf $(VIEW_CHECK_DIR) && mkdir -p $(VIEW_CHECK_DIR)
	@failed=0; base=$(VIEW_CHECK_DIR); tables=""; \
	for corner in $(CHECK_CORNERS); do \
	  role=$${corner%%:*}; name=$${corner#*:}; \
	  for side in flat view; do \
	    start=$$(date +%s); \
	    SIDE=$$side CORNER=$$role SDC=$(CHECK_LANE_SDC) NETLIST=$(CHECK_LANE_NETLIST) \
	    SPEF=$(subst %,$$name,$(CHECK_LANE_SPEF)) VIEW=$(subst %,$$role,$(CHECK_PARTITION_LIB)) \
	    LIBRARY=$(subst %,$$role,$(CHECK_VIEW_LIBRARY)) \
	    TABLE=$$base/$${side}_$$role.tsv \
	      timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/checks/view_check.tcl > $$base/$${side}_$$role.log 2>&1; status=$$?; \
	    printf '%s\t%s\n' $${side}_$$role $$(($$(date +%s) - start)) >> $$base/times.tsv; \
	    $(call verdict,$$base/$${side}_$$role.log,$$status,view_check $$side $$role); \
	  done; \
	  tables="$$tables --corner $$role:$$base/flat_$$role.tsv:$$base/view_$$role.tsv"; \
	done; \
	python3 scripts/checks/view_check.py $$tables --report $$base/view_check.rpt > $$base/compare.log 2>&1; status=$$?; \
	$(call verdict,$$base/compare.log,$$status,view_check); \
	exit $$failed

# CURRENT DENSITY
# Average currents at the slow corner against the technology LEF's limits:
# both supply grids at the workload's power, every clock net and the most
# active signal nets. The timing engine gives each instance's power and each
# net's currents, the partition's first because each copy in the top draws
# it. The engine's power reads well under the sign-off run's with the same
# activity, so each level's instance power is scaled up to the sign-off
# figure where that is the larger, and the check fails without the sign-off
# reports. The grids are solved in OpenROAD, whose model has a node at every
# cell's supply pin, where the timing engine's solver joins a rail between
# two via stacks into one segment and so misses what the rail collects.
# Each partition copy is solved from the TopVia2 arrays that the top lands
# on it, and the top from the ring points of the sign-off configuration.
CURRENT_DENSITY_DIR   = $(CHECKS_DIR)/current_density
CHECK_GRID           ?= openroad -exit -no_splash -threads 4
CHECK_TECH_LEF       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CHECK_LANE_ACTIVITY  ?= $(CHECK_SIGNOFF)/skua_lane/activity/activity.tcl
CHECK_TOP_ACTIVITY   ?= $(CHECK_SIGNOFF)/skua_ldm/activity/activity.tcl
CHECK_TOP_SOURCES    ?= signoff/skua_ldm.common.toml
CHECK_LANE_REPORT    ?= $(CHECK_SIGNOFF)/skua_lane/report.json
CHECK_TOP_REPORT     ?= $(CHECK_SIGNOFF)/skua_ldm/report.json
CURRENT_DENSITY_SLOW  = slow_1p08V_125C

check-current-density:
	@test -n "$(CHECK_STA)" || { echo "checks: no timing engine is set (CHECK_STA)"; exit 1; }
	@rm -rf $(CURRENT_DENSITY_DIR) && mkdir -p $(CURRENT_DENSITY_DIR)
	@failed=0; base=$(CURRENT_DENSITY_DIR); \
	  run() { step=$$1; shift; start=$$(date +%s); \
	    timeout $(CHECK_TIMEOUT) env "$$@" < /dev/null > $$base/$$step.log 2>&1; status=$$?; \
	    printf '%s\t%s\n' $$step $$(($$(date +%s) - start)) >> $$base/times.tsv; }; \
	  run skua_lane.load LEVEL=skua_lane DEF=$(CHECK_LANE_DEF) SPEF=$(subst %,$(CURRENT_DENSITY_SLOW),$(CHECK_LANE_SPEF)) \
	    ACTIVITY=$(CHECK_LANE_ACTIVITY) OUT=$$base $(CHECK_STA) scripts/checks/current_density_load.tcl; \
	  $(call verdict,$$base/skua_lane.load.log,$$status,current_density_load skua_lane); \
	  run skua_ldm.load LEVEL=skua_ldm DEF=$(CHECK_TOP_DEF) SPEF=$(subst %,$(CURRENT_DENSITY_SLOW),$(CHECK_TOP_SPEF)) \
	    ACTIVITY=$(CHECK_TOP_ACTIVITY) PARTITION_LEF=$(CHECK_PARTITION_LEF) PARTITION_LIB=$(subst %,slow,$(CHECK_PARTITION_LIB)) \
	    PARTITION_POWER=$$base/skua_lane.power.tsv OUT=$$base $(CHECK_STA) scripts/checks/current_density_load.tcl; \
	  $(call verdict,$$base/skua_ldm.load.log,$$status,current_density_load skua_ldm); \
	  run power python3 scripts/checks/current_density.py scale $$base \
	    --lane-report $(CHECK_LANE_REPORT) --top-report $(CHECK_TOP_REPORT); \
	  $(call verdict,$$base/power.log,$$status,current_density_power); \
	  for copy in $$(cat $$base/skua_lane.copies 2>/dev/null); do \
	    for net in VDD VSS; do \
	      run skua_lane.$$copy.$$net LEVEL=skua_lane DEF=$(CHECK_LANE_DEF) NET=$$net POWER=$$base/skua_lane.grid_power.tsv \
	        SOURCES=$$base/skua_lane.$$copy.$$net.points OUT=$$base/skua_lane.$$copy.$$net \
	        $(CHECK_GRID) scripts/checks/current_density_grid.tcl; \
	      $(call verdict,$$base/skua_lane.$$copy.$$net.log,$$status,current_density_grid skua_lane $$copy $$net); \
	    done; \
	  done; \
	  for net in VDD VSS; do \
	    run skua_ldm.$$net.points python3 scripts/checks/current_density.py points $(CHECK_TOP_SOURCES) --net $$net \
	      --output $$base/skua_ldm.$$net.points; \
	    $(call verdict,$$base/skua_ldm.$$net.points.log,$$status,current_density_points skua_ldm $$net); \
	    run skua_ldm.$$net LEVEL=skua_ldm DEF=$(CHECK_TOP_DEF) PARTITION_LEF=$(CHECK_PARTITION_LEF) NET=$$net \
	      POWER=$$base/skua_ldm.grid_power.tsv SOURCES=$$base/skua_ldm.$$net.points OUT=$$base/skua_ldm.$$net \
	      $(CHECK_GRID) scripts/checks/current_density_grid.tcl; \
	    $(call verdict,$$base/skua_ldm.$$net.log,$$status,current_density_grid skua_ldm $$net); \
	  done; \
	  run report python3 scripts/checks/current_density.py report $$base --lef $(CHECK_TECH_LEF) \
	    --report $$base/current_density.rpt; \
	  $(call verdict,$$base/report.log,$$status,current_density); \
	  exit $$failed

# PICTURES
# The top's final layout whole, drawn as the run records' earlier pictures
# were, and one bank queue of the crossbar with its entries' clock gates,
# registers and the inverters below the gates, with a caption of its
# figures. PICTURE_DIR=runs writes them over the run records' copies.
PICTURE_DIR           ?= build/pictures
PICTURE_RELEASE       ?= 1.2
PICTURE_TOP_DEF       ?= build/skua_ldm/final/skua_ldm.def
PICTURE_LANE_DEF      ?= build/skua_lane/final/skua_lane.def
PICTURE_PARTITION_LEF ?= build/skua_lane/final/skua_lane.lef
PICTURE_BANK          ?= 3
PICTURE_PYTHON        ?= $(or $(PYTHON_EXE),python3)
PICTURE_KIT            = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PICTURE_LEFS           = $(PICTURE_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                         $(wildcard $(PICTURE_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x*_c2_bm_bist.lef) $(PICTURE_PARTITION_LEF)

.PHONY: pictures picture-top-final picture-lane-final picture-top-clock picture-bank-queue

pictures: picture-top-final picture-lane-final picture-top-clock picture-bank-queue

picture-top-final:
	@mkdir -p $(PICTURE_DIR)
	@image=$(PICTURE_DIR)/skua_ldm_final_$(PICTURE_RELEASE).png; rm -f $$image; \
	  output=$$(DEF=$(PICTURE_TOP_DEF) EXTRA_LEFS=$(PICTURE_PARTITION_LEF) IMAGE=$$image QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads 2 scripts/layout_image.tcl 2>&1) && test -s $$image \
	  || { echo "$$output" | tail -n 20; echo "picture: $$image failed"; exit 1; }; \
	  echo "picture: $$image"

# The partition's final layout, and the top's with its clock nets drawn.
picture-lane-final picture-top-clock:
	@mkdir -p $(PICTURE_DIR)
	@if [ $@ = picture-lane-final ]; then \
	  image=$(PICTURE_DIR)/skua_lane_final_$(PICTURE_RELEASE).png; def=$(PICTURE_LANE_DEF); lefs=""; clock=0; \
	else image=$(PICTURE_DIR)/skua_ldm_clock_$(PICTURE_RELEASE).png; def=$(PICTURE_TOP_DEF); \
	  lefs=$(PICTURE_PARTITION_LEF); clock=1; fi; rm -f $$image; \
	  output=$$(DEF=$$def EXTRA_LEFS=$$lefs CLOCK=$$clock IMAGE=$$image QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads 2 scripts/layout_image.tcl 2>&1) && test -s $$image \
	  || { echo "$$output" | tail -n 20; echo "picture: $$image failed"; exit 1; }; \
	  echo "picture: $$image"

picture-bank-queue:
	@mkdir -p $(PICTURE_DIR)
	@$(PICTURE_PYTHON) scripts/bank_queue_image.py $(PICTURE_TOP_DEF) --lef $(PICTURE_LEFS) --bank $(PICTURE_BANK) \
	  --out $(PICTURE_DIR)/skua_ldm_bank_queue.png --caption $(PICTURE_DIR)/skua_ldm_bank_queue.txt

# MARK PATHS
# Setup and hold of the paths into the four fb_word<i>[31] registers, from
# the mask registers and out to the ports, fresh and aged, and the worst
# transition of the nets that the edits changed, at every corner and mode
# of the top. The table gathers every
# session's rows. check-mark-paths-bad runs it on the 2.0 top, which has no
# path from the mask registers, and passes only if every session fails for
# that reason.
MARK_DIR    = $(CHECKS_DIR)/mark_paths
MARK_TABLE  = $(CHECKS_DIR)/mark_paths.csv
MARK_HEADER = mode,corner,paths,fresh,aged
MARK_NETS  ?= build/skua_ldm_eco/edit/eco_nets.txt

.PHONY: check-mark-paths check-mark-paths-bad

# mark_run DEF,FOLDER: one session a mode and corner
mark_run = failed=0; \
  for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
    role=$${corner%%:*}; name=$${corner\#*:}; base=$(2)/$${mode}_$$role; \
    env DEF=$(1) SPEF=$(subst %,$$name,$(CHECK_TOP_SPEF)) PARTITION_LEF=$(CHECK_PARTITION_LEF) ECO_NETS=$(MARK_NETS) \
      PARTITION_LIB=$(subst %,$$role,$(CHECK_PARTITION_LIB)) MODE=$$mode CORNER=$$role REPORT=$$base.rpt \
      timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/checks/mark_paths.tcl > $$base.log 2>&1; status=$$?; \
    $(call verdict,$$base.log,$$status,mark_paths $$mode $$role); \
  done; done

check-mark-paths:
	@test -n "$(CHECK_STA)" || { echo "checks: no timing engine is set (CHECK_STA)"; exit 1; }
	@rm -rf $(MARK_DIR) && mkdir -p $(MARK_DIR)
	@$(call mark_run,$(CHECK_TOP_DEF),$(MARK_DIR)); \
	  { echo "$(MARK_HEADER)"; cat $(MARK_DIR)/*.rpt 2>/dev/null; } > $(MARK_TABLE); \
	  exit $$failed

check-mark-paths-bad:
	@rm -rf $(MARK_DIR)_bad && mkdir -p $(MARK_DIR)_bad
	@$(call mark_run,build/skua_ldm/final/skua_ldm.def,$(MARK_DIR)_bad) > $(MARK_DIR)_bad/verdicts.txt; \
	  if grep -v -q 'no max path from lane_mask' $(MARK_DIR)_bad/verdicts.txt; then \
	    cat $(MARK_DIR)_bad/verdicts.txt; echo "FAIL mark_paths bad: a session on the 2.0 top did not fail for want of the mask's paths"; exit 1; fi; \
	  echo "pass mark_paths bad: every session failed on the 2.0 top: $$(head -n 1 $(MARK_DIR)_bad/verdicts.txt)"

# CROSSING RESET
# A link reset reaches each clock only as data, through a synchronizer:
# u_core_xfifo_sync clears the core sides of the crossings just after a
# clk_core edge, and u_link_reset_sync the link domain and the link sides
# just after a clk_link edge. For each launch, every path through the reset
# pins that it reaches, to a register or port of its clock outside them, is
# timed with the clear arcs enabled, in func at each corner, aged and fresh.
# In the other clock only a synchronizer's first stage may sample the clear.
# The bad targets shorten the launch's clock until every corner must fail
# on negative slack.
XFIFO_DIR        = $(CHECKS_DIR)/xfifo_reset
XFIFO_TABLE      = $(CHECKS_DIR)/xfifo_reset.csv
LINK_RESET_DIR   = $(CHECKS_DIR)/link_reset
LINK_RESET_TABLE = $(CHECKS_DIR)/link_reset.csv
CLEAR_HEADER     = mode,corner,side,endpoints,fresh,aged

.PHONY: check-xfifo-reset check-xfifo-reset-bad check-link-reset check-link-reset-bad

# clear_run FOLDER,LAUNCH,CHECK,SETTINGS: one session a corner
clear_run = failed=0; \
  for corner in $(CHECK_CORNERS); do \
    role=$${corner%%:*}; name=$${corner\#*:}; base=$(1)/func_$$role; \
    env DEF=$(CHECK_TOP_DEF) SPEF=$(subst %,$$name,$(CHECK_TOP_SPEF)) PARTITION_LEF=$(CHECK_PARTITION_LEF) \
      PARTITION_LIB=$(subst %,$$role,$(CHECK_PARTITION_LIB)) MODE=func CORNER=$$role LAUNCH=$(2) REPORT=$$base.rpt $(4) \
      timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/checks/xfifo_reset.tcl > $$base.log 2>&1; status=$$?; \
    $(call verdict,$$base.log,$$status,$(3) func $$role); \
  done

# clear_check FOLDER,TABLE,LAUNCH,CHECK
clear_check = test -n "$(CHECK_STA)" || { echo "checks: no timing engine is set (CHECK_STA)"; exit 1; }; \
  rm -rf $(1) && mkdir -p $(1); \
  $(call clear_run,$(1),$(3),$(4)); \
  { echo "$(CLEAR_HEADER)"; cat $(1)/*.rpt 2>/dev/null; } > $(2); \
  exit $$failed

# clear_bad FOLDER,LAUNCH,CHECK,CLOCK,PERIOD
clear_bad = rm -rf $(1) && mkdir -p $(1); \
  $(call clear_run,$(1),$(2),$(3),CLOCK_PERIOD=$(5)) > $(1)/verdicts.txt; \
  if [ $$(grep -c '^FAIL $(3): func .*negative slack' $(1)/verdicts.txt) -ne $(words $(CHECK_CORNERS)) ]; then \
    cat $(1)/verdicts.txt; echo "FAIL $(3) bad: a corner passed, or failed for another reason, with $(4) at $(5) ns"; exit 1; fi; \
  echo "pass $(3) bad: every corner failed with $(4) at $(5) ns"

check-xfifo-reset:
	@$(call clear_check,$(XFIFO_DIR),$(XFIFO_TABLE),core,xfifo_reset)

check-xfifo-reset-bad:
	@$(call clear_bad,$(XFIFO_DIR)_bad,core,xfifo_reset,clk_core,2.5)

check-link-reset:
	@$(call clear_check,$(LINK_RESET_DIR),$(LINK_RESET_TABLE),link,link_reset)

check-link-reset-bad:
	@$(call clear_bad,$(LINK_RESET_DIR)_bad,link,link_reset,clk_link,6.0)

# RELEASE 2.1 CHECKS
# These serve release 2.1's ECO configuration and run at its commit
# (ec37bd1), whose rtl/ lacks the patches that the head's sources hold. The
# own checks on the patched top read its layout and the ECO
# configuration's sign-off run. ECO_SIGNOFF_VIEW holds links that put that
# run where the checks look for the top's, beside the partition's run.
ECO_SIGNOFF_VIEW = build/signoff_eco
ECO_CHECK_VARS   = CHECK_SIGNOFF=$(ECO_SIGNOFF_VIEW) CHECKS_DIR=build/checks_eco \
                   CHECK_TOP_DEF=build/skua_ldm_eco/final/skua_ldm.def \
                   CHECK_TOP_GDS=build/skua_ldm_eco/final/skua_ldm_filled.gds \
                   CHECK_TOP_FILLED_GDS=build/skua_ldm_eco/final/skua_ldm_filled.gds \
                   CHECK_TOP_SOURCES=signoff/skua_ldm_eco.toml CHECK_DESIGN=designs/skua_ldm_eco.json \
                   TRUNK_TOP_DEF=build/skua_ldm_eco/final/skua_ldm.def TRUNK_RELEASE=2.0 \
                   TRUNK_DIR=build/checks_eco/trunk_wires

.PHONY: checks-eco eco-signoff-view

eco-signoff-view:
	@mkdir -p $(ECO_SIGNOFF_VIEW)
	@ln -sfn ../signoff/skua_lane $(ECO_SIGNOFF_VIEW)/skua_lane
	@ln -sfn ../signoff/skua_ldm_eco $(ECO_SIGNOFF_VIEW)/skua_ldm

# Every own check of the top on the patched top, the trunk wires against
# release 2.0's, the spare list of its flip-flops (what the ECO used), its
# base layers against the rebuilt 2.0 top's layer by layer, and the patched
# benches: every run on the RTL, the faults of the mark, and the runs of
# the mark on the final netlist. make
# handoff writes the hand-off views of the partition and the patched top.
checks-eco: eco-signoff-view
	@$(MAKE) --no-print-directory -k $(ECO_CHECK_VARS) check-clock-slew check-clock-trunks check-tm2-spacing \
	  check-floorplan-figures check-slack-table check-flat-timing check-views check-scan check-reset-x \
	  check-current-density check-fill-timing check-survivors check-phase-minimum check-trunk-wires \
	  check-mark-paths; status=$$?; \
	$(MAKE) --no-print-directory spare-flops LEVEL=skua_lane OUT=build/checks_eco/spare_flops/skua_lane.csv \
	  SPARE_SPEF=$(ECO_SIGNOFF_VIEW)/skua_lane/parasitics/slow_1p08V_125C.spef || status=1; \
	$(MAKE) --no-print-directory spare-flops LEVEL=skua_ldm SPARE_DEF=build/skua_ldm_eco/final/skua_ldm.def \
	  OUT=build/checks_eco/spare_flops/skua_ldm.csv \
	  SPARE_SPEF=$(ECO_SIGNOFF_VIEW)/skua_ldm/parasitics/slow_1p08V_125C.spef || status=1; \
	$(MAKE) --no-print-directory check-base-layers BASE_A=build/skua_ldm/final/skua_ldm_filled.gds \
	  BASE_B=build/skua_ldm_eco/final/skua_ldm_filled.gds BASE_DIR=build/checks_eco/base || status=1; \
	$(MAKE) --no-print-directory eco-bench || status=1; \
	$(MAKE) --no-print-directory eco-bench-bad || status=1; \
	$(MAKE) --no-print-directory eco-bench-netlist || status=1; \
	exit $$status
