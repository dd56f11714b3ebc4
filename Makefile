SHELL := /bin/bash
BUILD_DIR ?= build
SIGNOFF_DIR := $(BUILD_DIR)/signoff

include flow/Makefile.flow
include scripts/Makefile.checks
include scripts/Makefile.handoff
include scripts/Makefile.manifest
include scripts/Makefile.eco

.PHONY: ci lock function-dsi_bus function-upa_core function-upa_core_eco early-dsi_bus early-upa_core

# CI
# The function checks of both levels, the partition through global placement with its floorplan check,
# the SPEF stitcher's and the strict antenna check's bad cases, and the early constraint checks of both
# levels.
ci: lock function-dsi_bus function-upa_core check-floorplan-dsi_bus check-floorplan-case check-floorplan-pins-case \
  check-case-stitch_spef_unparsed check-case-antennas_plate early-dsi_bus \
  early-upa_core

lock:
	signoff lock

# Pattern rules are never tried for phony targets, so each level has its own.
function-dsi_bus function-upa_core:
	signoff run signoff/$(@:function-%=%).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out $(SIGNOFF_DIR)/$(@:function-%=%).function

# The metal revision's bench on its patched copy, outside CI with the rest of the revision. Its coverage
# and mutants run in its sign-off.
function-upa_core_eco: eco-sources
	signoff run signoff/upa_core_eco.toml --only lock,design,bench -j $(NUM_CORES) --out $(SIGNOFF_DIR)/upa_core_eco.function

early-dsi_bus: place-dsi_bus
	signoff run signoff/dsi_bus.toml --early $(BUILD_DIR)/dsi_bus/4_place.odb

early-upa_core: synth-upa_core
	signoff run signoff/upa_core.toml --early $(BUILD_DIR)/upa_core/1_synth.v

# PICTURES
# The committed layout pictures in doc/images are made from the flow's own pictures by this target.
.PHONY: pictures
pictures:
	convert $(BUILD_DIR)/dsi_bus/place.png -resize 480x480 -colors 64 doc/images/dsi_bus_place.png
	convert $(BUILD_DIR)/upa_core/place.png -resize 960x -colors 64 doc/images/upa_core_place.png
	convert $(BUILD_DIR)/dsi_bus/route.png -resize 480x480 -colors 64 doc/images/dsi_bus_route.png
	convert $(BUILD_DIR)/upa_core/route.png -resize 960x -colors 64 doc/images/upa_core_route.png

# SIGN-OFF
# Rebuilds every level to GDS, runs the sign-off command on the partition and then the top, hands the top
# over, and runs the project's own checks. The partition's sign-off and its strict antenna check run while
# the top is built, and the top's strict antenna check beside its sign-off. Every
# step runs even after a failure, and the target fails if any did. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_CORES ?= $(NUM_CORES)
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-metal-revision
signoff:
	@status=0; mkdir -p $(SIGNOFF_DIR); \
	for step in final-dsi_bus views-dsi_bus rules-dsi_bus; do \
	  $(MAKE) $$step || status=1; \
	done; \
	signoff run signoff/dsi_bus.toml -D build=$(BUILD_DIR) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_DIR)/dsi_bus.log 2>&1 & partition=$$!; \
	$(MAKE) check-antennas-dsi_bus > $(SIGNOFF_DIR)/antennas_dsi_bus.log 2>&1 & partition_antennas=$$!; \
	for step in final-upa_core rules-upa_core; do \
	  $(MAKE) $$step || status=1; \
	done; \
	wait $$partition || status=1; \
	cat $(SIGNOFF_DIR)/dsi_bus.log; \
	$(MAKE) check-antennas-upa_core > $(SIGNOFF_DIR)/antennas_upa_core.log 2>&1 & top_antennas=$$!; \
	signoff run signoff/upa_core.toml -D build=$(BUILD_DIR) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	wait $$partition_antennas || status=1; \
	cat $(SIGNOFF_DIR)/antennas_dsi_bus.log; \
	wait $$top_antennas || status=1; \
	cat $(SIGNOFF_DIR)/antennas_upa_core.log; \
	$(MAKE) handoff || status=1; \
	for step in check-views integration-trial handoff-cases \
	    check-flat-timing check-boundary-paths check-merger \
	    check-scan-dsi_bus check-scan-upa_core check-x check-latency \
	    check-tm2 check-spares-dsi_bus check-spares-upa_core \
	    check-wire-pieces-dsi_bus check-wire-pieces-upa_core \
	    check-floorplan-dsi_bus check-floorplan-upa_core check-cases check-floorplan-case check-floorplan-pins-case rules-case; do \
	  $(MAKE) $$step || status=1; \
	done; \
	exit $$status

# METAL REVISION
# The metal revision of release 1.3 (ERROR_IRQ_MASK, eco/) was made on the base that signoff/manifest
# describes, built from commit 0245fce. The base has been rebuilt since from changed RTL, so the manifest
# check stops this target until the revision is made again on a released base. It runs after make signoff,
# on the same build folder.
ECO_HANDOFF := HANDOFF_TOP_DIR=$(ECO_DIR) HANDOFF_DEPS="final-upa_core_eco views-dsi_bus" HANDOFF_RULES=rules-upa_core_eco

signoff-metal-revision:
	@status=0; \
	if $(MAKE) check-manifest; then \
	  for step in final-upa_core_eco rules-upa_core_eco signoff-upa_core_eco; do \
	    $(MAKE) $$step || status=1; \
	  done; \
	else \
	  echo "signoff: the rebuilt base differs from its manifest, so the metal revision was not made"; exit 1; \
	fi; \
	$(MAKE) handoff $(ECO_HANDOFF) || status=1; \
	for step in check-flat-timing-eco check-boundary-paths-eco check-scan-upa_core_eco check-x-eco check-tm2-eco \
	    check-wire-pieces-eco eco-cases; do \
	  $(MAKE) $$step || status=1; \
	done; \
	exit $$status
