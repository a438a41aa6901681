# PATH CLASSES
# The worst setup and hold of each path class of both levels at one stage of
# the layout (CLASS_STAGE: place with ideal clocks, cts or global), at the
# slow and the fast corner, on that stage's own estimate. The top reads the
# partition's views that its stages read. The slow corner fails a class
# under 0.20 ns of aged setup.
CLASS_STAGE        ?= global
CLASS_DIR          ?= $(CHECKS_DIR)/path_classes
CLASS_VIEWS        ?= $(TOP_BASE_VIEWS)
class_def           = $(if $(filter place,$(CLASS_STAGE)),build/$(1)/place/$(1)_placed.def,$(if \
                        $(filter cts,$(CLASS_STAGE)),build/$(1)/cts/$(1)_cts.def,build/$(1)/route/$(1)_global.def))
class_spef          = $(if $(filter global,$(CLASS_STAGE)),build/$(1)/route/$(1)_global_$(2).spef)

.PHONY: check-path-classes

check-path-classes:
	@test -n "$(CHECK_STA)" || { echo "checks: no timing engine is set (CHECK_STA)"; exit 1; }
	@mkdir -p $(CLASS_DIR)
	@failed=0; base=$(CLASS_DIR); \
	for level in skua_lane skua_ldm; do \
	  for corner in slow fast; do \
	    if [ $$level = skua_lane ]; then def=$(call class_def,skua_lane); spef=$(call class_spef,skua_lane,$$corner); views=""; \
	    else def=$(call class_def,skua_ldm); spef=$(call class_spef,skua_ldm,$$corner); \
	      views="PARTITION_LEF=$(CLASS_VIEWS)/skua_lane.lef PARTITION_LIB=$(CLASS_VIEWS)/skua_lane_$$corner.lib"; fi; \
	    out=$$base/$${level}_$(CLASS_STAGE)_$$corner; \
	    env $$views LEVEL=$$level DEF=$$def SPEF=$$spef CORNER=$$corner REPORT=$$out.tsv \
	      CLOCK_TREE=$(if $(filter place,$(CLASS_STAGE)),none,built) \
	      timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/checks/path_classes.tcl > $$out.log 2>&1; status=$$?; \
	    $(call verdict,$$out.log,$$status,path_classes $$level $(CLASS_STAGE) $$corner); \
	  done; \
	done; \
	exit $$failed
