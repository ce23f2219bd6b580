# ORFS stages of archerfish_chip, run from the project root:
#   make -f flow/flow.mk synth | floorplan | place | groute | cts | grt | route | eco | final
# A stage runs again only when the content of its inputs (its files, its
# section of flow/config.mk and the stage before it) differs from the last
# successful run; the key of that run is kept in build/flow/stamps.

FLOW_WORK    = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/archerfish/base
FLOW_STAMPS  = $(FLOW_WORK)/stamps
FLOW_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
               WORK_HOME=$(FLOW_WORK)

# A section of flow/config.mk runs from its lower-case heading to the next.
flow_section = awk '/^\# [a-z ]+$$/ {on = ($$0 == "\# $(1)")} on' flow/config.mk

# $(call flow_stage,NAME,PREVIOUS,SECTIONS,FILES,ORFS TARGETS,RESULT)
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@key=$$( (cat $(if $(2),$(FLOW_STAMPS)/$(2).key,/dev/null); \
	  $(foreach section,$(3),$(call flow_section,$(section));) cat /dev/null $(4)) | sha256sum | cut -c1-16); \
	if [ -f $(6) ] && [ "$$(cat $(FLOW_STAMPS)/$(1).key 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged, keeping $(6)"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1).key; \
	  start=$$(date +%s); \
	  $(FLOW_ORFS) $(5) && echo $$key > $(FLOW_STAMPS)/$(1).key && \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

SYNTH_FILES     = $(sort $(wildcard rtl/*.sv)) flow/flow.sdc constraints/func.sdc constraints/clocks.tcl
FLOORPLAN_FILES = flow/core_side.mk flow/scan_replace.tcl flow/pad_ring.tcl flow/make_tracks.tcl \
                  flow/fastroute.tcl flow/macro_place.tcl flow/keepout.tcl flow/pdn.tcl flow/pad_straps.tcl
PLACE_FILES     = flow/scan_stitch.tcl flow/place_repair.tcl flow/clock_procs.tcl flow/rc.tcl
GROUTE_FILES    = flow/groute.tcl flow/fastroute.tcl flow/pad_ring_keepout.tcl
CTS_FILES       = flow/clock_trunk.tcl flow/cts_repair.tcl flow/clock_procs.tcl flow/clock_edges.tcl flow/rc.tcl flow/flow.sdc constraints/func.sdc constraints/clocks.tcl
GRT_FILES       = flow/fastroute.tcl flow/global_route_setup.tcl flow/global_route_repair.tcl flow/pad_ring_keepout.tcl flow/rc.tcl flow/clock_layers.tcl flow/tm2_keepout.tcl \
                  flow/clock_procs.tcl flow/repair_procs.tcl
ROUTE_FILES     = flow/detail_route_setup.tcl flow/detail_route_antenna.tcl flow/clock_procs.tcl flow/fastroute.tcl \
                  flow/pad_ring_keepout.tcl
ECO_FILES       = flow/eco.tcl flow/eco_timing_modes.tcl flow/detail_route_setup.tcl flow/detail_route_antenna.tcl flow/pad_ring_keepout.tcl flow/eco_timing.tcl flow/eco_clock.tcl flow/clock_procs.tcl flow/repair_procs.tcl flow/rc.tcl flow/fastroute.tcl flow/flow.sdc constraints/func.sdc \
                  constraints/clocks.tcl
ECO_RESULTS     = $(FLOW_WORK)/results/ihp-sg13g2/archerfish/eco

.PHONY: synth floorplan place groute cts grt route eco final core-size check-floorplan check-floorplan-fails

synth:
	$(call flow_stage,synth,,design synthesis,$(SYNTH_FILES), \
	  do-yosys-canonicalize do-yosys do-1_synth,$(FLOW_RESULTS)/1_synth.odb)

floorplan: synth
	$(call flow_stage,floorplan,synth,design floorplan,$(FLOORPLAN_FILES), \
	  do-floorplan,$(FLOW_RESULTS)/2_floorplan.odb)

place: floorplan
	$(call flow_stage,place,floorplan,design placement,$(PLACE_FILES), \
	  do-place,$(FLOW_RESULTS)/3_place.odb)

# global route of the placed design, to judge the floorplan
groute: place
	$(call flow_stage,groute,place,design,$(GROUTE_FILES), \
	  run RUN_SCRIPT=flow/groute.tcl RUN_LOG_NAME_STEM=3_7_groute,$(FLOW_RESULTS)/3_7_groute.odb)

cts: place
	$(call flow_stage,cts,place,design clocks,$(CTS_FILES), \
	  do-cts,$(FLOW_RESULTS)/4_cts.odb)

# global route of the tree, with the flow's repair
grt: cts
	$(call flow_stage,grt,cts,design routing,$(GRT_FILES), \
	  do-5_1_grt,$(FLOW_RESULTS)/5_1_grt.odb)

route: grt
	$(call flow_stage,route,grt,design routing,$(ROUTE_FILES), \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(FLOW_RESULTS)/5_route.odb)

# final database, netlist, parasitics and the merged GDS
final: eco
	$(call flow_stage,final,eco,design routing,, \
	  do-6_report do-gds,$(FLOW_RESULTS)/6_final.gds)

# The last violations are mended on the routed database in the eco variant
# (flow/eco.tcl), whose 6_1_fill.odb the final stage reports and streams.
eco: route
	$(call flow_stage,eco,route,design routing,$(ECO_FILES), \
	  run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco FLOW_VARIANT=eco,$(ECO_RESULTS)/6_1_fill.odb)

# The core side is fixed at the first synthesis and kept in flow/core_side.mk.
core-size: synth
	$(FLOW_ORFS) run RUN_SCRIPT=flow/core_size.tcl RUN_LOG_NAME_STEM=1_3_core_size

# floorplan and scan targets on the placed design
check-floorplan: place
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb $(FLOW_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_8_check_floorplan

# The check must fail on a floorplan spoiled on purpose (flow/bad_floorplan.tcl).
check-floorplan-fails: place
	$(FLOW_ORFS) run RUN_SCRIPT=flow/bad_floorplan.tcl RUN_LOG_NAME_STEM=3_9_bad_floorplan
	@if CHECK_ODB=$(FLOW_WORK)/check/bad_floorplan.odb $(FLOW_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_9_check_bad_floorplan > $(FLOW_WORK)/check/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a spoiled floorplan"; exit 1; \
	else \
	  grep "^FAIL" $(FLOW_WORK)/check/bad_floorplan.log; echo "check_floorplan failed the spoiled floorplan, as it must"; \
	fi

# worst setup and hold paths of a stage, with the features that sort them by
# cause (make -f flow/flow.mk paths PATHS_STAGE=4_cts)
PATHS_STAGE ?= 3_place
.PHONY: paths
paths:
	PATHS_STAGE=$(PATHS_STAGE) $(FLOW_ORFS) run RUN_SCRIPT=scripts/path_causes.tcl RUN_LOG_NAME_STEM=paths_$(PATHS_STAGE)
