# Release 1.2: the functional ECO on release 1.1's final database. The patched
# RTL and bench live in a copy of the checkout (build/eco1/src) with a build
# folder of its own (build/eco1/work), so the checkout and its build stay
# release 1.1's. The outer targets run here, the eco1-* stage targets inside
# the copy.

ECO1_DIR      = build/eco1
ECO1_SRC      = $(ECO1_DIR)/src
ECO1_PATCHES  = eco/rtl.patch eco/bench.patch
ECO1_MAKE     = $(MAKE) --no-print-directory -C $(ECO1_SRC)
ECO1_BASE     = $(abspath build/flow/results/ihp-sg13g2/archerfish/base)
ECO1_RESULTS  = build/flow/results/ihp-sg13g2/archerfish/eco1
ECO1_THREADS ?= 7

.PHONY: eco1-src eco1 eco1-signoff eco1-own-checks eco1-stage eco1-final eco1-chip-gds eco1-views \
  eco1-scan-shift eco1-scan-shift-bad check-rdc check-rdc-release11

# The copy is a worktree of the commit checked out here, so that scripts
# which name their commit see it, with the patches applied on top. It is
# made again when the commit or a patch changes; uncommitted changes of the
# checkout do not reach it.
eco1-src:
	@mkdir -p $(ECO1_DIR)/work
	@key=$$( (git rev-parse HEAD; cat $(ECO1_PATCHES)) | sha256sum | cut -c1-16); \
	if [ -d $(ECO1_SRC) ] && [ "$$(cat $(ECO1_DIR)/src.key 2>/dev/null)" = "$$key" ]; then \
	  echo "eco1-src: inputs unchanged, keeping $(ECO1_SRC)"; \
	else \
	  rm -f $(ECO1_DIR)/src.key; \
	  git worktree remove --force $(ECO1_SRC) 2>/dev/null; rm -rf $(ECO1_SRC); git worktree prune; \
	  git worktree add --detach $(ECO1_SRC) HEAD && \
	  for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done && \
	  ln -s ../work $(ECO1_SRC)/build && echo $$key > $(ECO1_DIR)/src.key && echo "eco1-src: copy patched"; \
	fi

# release 1.1's final database, then the ECO, its GDS and views, in the copy
eco1: eco1-src
	$(ECO1_MAKE) eco1-views ECO1_BASE=$(ECO1_BASE)

eco1-signoff: eco1
	cd $(ECO1_SRC) && $(SIGNOFF) run signoff/archerfish_eco1.toml -j $(ECO1_THREADS) --out build/signoff/full

# the own checks on release 1.2's database, with the reset-domain crossing
# check of both releases' final netlists
ECO1_CHECKS = xcheck xcheck-bad eco1-scan-shift eco1-scan-shift-bad clock-checks clock-checks-bad check-tm2 \
              check-tm2-bad power-sources power-sources-bad chain-order chain-order-bad model-check model-check-bad \
              check-rdc check-rdc-release11

eco1-own-checks: eco1
	$(ECO1_MAKE) -k $(ECO1_CHECKS) CONFIG=signoff/archerfish_eco1.toml \
	  FLOW_FINAL=$(ECO1_RESULTS)/6_final FLOW_RESULTS=$(ECO1_RESULTS) VIEWS_RESULTS=$(ECO1_RESULTS) \
	  CHAIN_RELEASED=eco/scan_chains.txt ECO1_BASE=$(ECO1_BASE)

# stages inside the copy
ECO1_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
               $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
ECO1_FILES   = eco/eco1.tcl flow/repair_procs.tcl flow/eco_timing.tcl flow/eco_timing_modes.tcl \
               flow/detail_route_setup.tcl flow/detail_route_antenna.tcl flow/clock_procs.tcl \
               flow/pad_ring_keepout.tcl flow/fastroute.tcl flow/rc.tcl constraints/*.sdc constraints/clocks.tcl \
               $(ECO1_RESULTS)/6_start.odb $(ECO1_RESULTS)/6_start.sdc build/eco1_changes.tcl

# The register-level changes of the patch, from release 1.1's and the
# patched RTL's synthesized netlists.
build/eco1_changes.tcl: synth
	@mkdir -p $(ECO1_RESULTS)
	cmp -s $(ECO1_BASE)/6_final.odb $(ECO1_RESULTS)/6_start.odb || cp $(ECO1_BASE)/6_final.odb $(ECO1_RESULTS)/6_start.odb
	cmp -s $(ECO1_BASE)/6_1_fill.sdc $(ECO1_RESULTS)/6_start.sdc || cp $(ECO1_BASE)/6_1_fill.sdc $(ECO1_RESULTS)/6_start.sdc
	python3 eco/netlist_diff.py $(ECO1_BASE)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.v --liberty $(ECO1_LIBERTY) \
	  --tcl $@.part --report build/eco1_changes.txt
	mv $@.part $@

eco1-stage: build/eco1_changes.tcl
	$(call flow_stage,eco1,synth,design routing,$(ECO1_FILES), \
	  run RUN_SCRIPT=eco/eco1.tcl RUN_LOG_NAME_STEM=5_5_eco1 FLOW_VARIANT=eco1 \
	  ECO1_CHANGES=$(abspath build/eco1_changes.tcl),$(ECO1_RESULTS)/6_1_fill.odb)

eco1-final: eco1-stage
	$(call flow_stage,eco1_final,eco1,design routing,, \
	  do-6_report do-gds FLOW_VARIANT=eco1,$(ECO1_RESULTS)/6_final.gds)

eco1-chip-gds: eco1-final
	@mkdir -p $(BUILD)/gdsfinish
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd output=$(abspath $(SEAL_RING))
	$(PYTHON_EXE) flow/seal_fill.py --seal $(SEAL_RING) $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/7_chip.gds

eco1-views: eco1-chip-gds
	@$(MAKE) --no-print-directory -j1 -f flow/views.mk views-files VIEWS_RESULTS=$(ECO1_RESULTS) VIEWS_DIR=build/views

# scan shift against the ECO's stitch report
eco1-scan-shift:
	scripts/scan_shift.sh $(FLOW_FINAL).v $(BUILD)/scan/final $(subst /results/,/reports/,$(ECO1_RESULTS))/scan_chains.txt

eco1-scan-shift-bad:
	scripts/scan_shift_bad.sh $(FLOW_FINAL).v $(BUILD)/scan/bad $(subst /results/,/reports/,$(ECO1_RESULTS))/scan_chains.txt

# The reset-domain crossing check must pass on release 1.2's final netlist
# and fail on release 1.1's.
check-rdc:
	@mkdir -p $(BUILD)/rdc
	python3 scripts/check_rdc.py $(FLOW_FINAL).v --report $(BUILD)/rdc/final.txt

check-rdc-release11:
	@mkdir -p $(BUILD)/rdc
	! python3 scripts/check_rdc.py $(ECO1_BASE)/6_final.v --report $(BUILD)/rdc/release11.txt
