# hand-off views of the final database, and the scan chain listing

VIEWS_RESULTS ?= build/flow/results/ihp-sg13g2/archerfish/base
VIEWS_DIR     ?= build/views
VIEWS_THREADS ?= 3
VIEWS_DESIGN   = archerfish_chip
VIEWS_DB       = $(VIEWS_RESULTS)/6_final.odb
VIEWS_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES    = func shift capture mbist
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA      = sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Liberty of each corner: cells, pads and both SRAM macros, as sign-off reads them
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
views_libs     = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(VIEWS_KIT)/sg13g2_io/lib/sg13g2_io_$(2).lib \
                 $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
                   $(VIEWS_KIT)/sg13g2_sram/lib/$(sram)_$(3).lib)
VIEWS_LIBS_slow_1p08V_125C = $(call views_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
VIEWS_LIBS_typ_1p20V_25C   = $(call views_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
VIEWS_LIBS_fast_1p32V_m40C = $(call views_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# extraction: the platform's rules, scaled per corner
VIEWS_RCX_RULES = $(VIEWS_PLATFORM)/IHP_rcx_patterns.rules
VIEWS_CAP_slow_1p08V_125C = 1.12
VIEWS_CAP_typ_1p20V_25C   = 1.0
VIEWS_CAP_fast_1p32V_m40C = 0.88

VIEWS_FILES = $(VIEWS_DIR)/$(VIEWS_DESIGN).gds $(VIEWS_DIR)/$(VIEWS_DESIGN).lef \
              $(VIEWS_DIR)/$(VIEWS_DESIGN).v $(VIEWS_DIR)/$(VIEWS_DESIGN)_pg.v \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner).spef \
                $(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner)_min.lib $(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner)_max.lib) \
              $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(mode).sdc)

# $(call views_session,TOOL,SCRIPT,VARIABLES): one session a view, written
# under a temporary name and its time printed
define views_session
	@mkdir -p $(VIEWS_DIR)/logs
	@start=$$(date +%s); \
	VIEWS_DB=$(VIEWS_DB) VIEWS_DESIGN=$(VIEWS_DESIGN) VIEWS_OUT=$@.part $(3) \
	  $(1) $(2) > $(VIEWS_DIR)/logs/$(notdir $@).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(notdir $@).log; exit 1; }; \
	mv $@.part $@; \
	echo "$(notdir $@): $$(( $$(date +%s) - start )) s"
endef

# Within the project's Makefile, the views of its own build follow the chip
# GDS. They are made by a make of their own, which reads the database as the
# GDS stage has left it, and which runs one session at a time.
.PHONY: views views-files chain-order chain-order-bad
views: $(if $(filter $(VIEWS_RESULTS),$(FLOW_RESULTS)),chip-gds)
	@$(MAKE) --no-print-directory -j1 -f flow/views.mk views-files VIEWS_RESULTS=$(VIEWS_RESULTS) VIEWS_DIR=$(VIEWS_DIR)

views-files: $(VIEWS_FILES) $(VIEWS_DIR)/readback.txt

$(VIEWS_DIR)/$(VIEWS_DESIGN).gds: $(VIEWS_RESULTS)/7_chip.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_DESIGN).lef: $(VIEWS_DB) flow/views/abstract.tcl
	$(call views_session,$(VIEWS_OPENROAD),flow/views/abstract.tcl,)

$(VIEWS_DIR)/$(VIEWS_DESIGN).v: $(VIEWS_DB) flow/views/netlist.tcl
	$(call views_session,$(VIEWS_OPENROAD),flow/views/netlist.tcl,VIEWS_SUPPLY=0 VIEWS_LIBS="$(VIEWS_LIBS_typ_1p20V_25C)")

$(VIEWS_DIR)/$(VIEWS_DESIGN)_pg.v: $(VIEWS_DB) flow/views/netlist.tcl
	$(call views_session,$(VIEWS_OPENROAD),flow/views/netlist.tcl,VIEWS_SUPPLY=1 VIEWS_LIBS="$(VIEWS_LIBS_typ_1p20V_25C)")

$(VIEWS_DIR)/$(VIEWS_DESIGN)_%.spef: $(VIEWS_DB) flow/views/spef.tcl
	$(call views_session,$(VIEWS_OPENROAD),flow/views/spef.tcl,VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) VIEWS_CAP_SCALE=$(VIEWS_CAP_$*))

# The timing model of a corner is a pair of libraries, early values in _min
# and late ones in _max, both written by one session.
$(VIEWS_DIR)/$(VIEWS_DESIGN)_%_min.lib $(VIEWS_DIR)/$(VIEWS_DESIGN)_%_max.lib: $(VIEWS_DIR)/$(VIEWS_DESIGN)_%.spef \
  $(VIEWS_DB) flow/views/liberty.tcl flow/views/model_paths.tcl constraints/func.sdc constraints/clocks.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	@start=$$(date +%s); \
	VIEWS_DB=$(VIEWS_DB) VIEWS_DESIGN=$(VIEWS_DESIGN) VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$< \
	  VIEWS_SDC=constraints/func.sdc VIEWS_CORNER=$* VIEWS_LIBRARY=$(VIEWS_DESIGN)_$* VIEWS_MODEL=$(VIEWS_DIR)/$(VIEWS_DESIGN)_$* \
	  $(VIEWS_OPENROAD) flow/views/liberty.tcl > $(VIEWS_DIR)/logs/$(VIEWS_DESIGN)_$*.lib.log 2>&1 || \
	  { tail -20 $(VIEWS_DIR)/logs/$(VIEWS_DESIGN)_$*.lib.log; exit 1; }; \
	for side in min max; do mv $(VIEWS_DIR)/$(VIEWS_DESIGN)_$*_$$side.lib.part $(VIEWS_DIR)/$(VIEWS_DESIGN)_$*_$$side.lib; done; \
	grep -E "^(model:|untimed|.*: ends without)" $(VIEWS_DIR)/logs/$(VIEWS_DESIGN)_$*.lib.log; \
	echo "$(VIEWS_DESIGN)_$*_min.lib, _max.lib: $$(( $$(date +%s) - start )) s"

$(VIEWS_DIR)/$(VIEWS_DESIGN)_%.sdc: constraints/%.sdc constraints/clocks.tcl $(VIEWS_DB) flow/views/sdc.tcl
	$(call views_session,$(VIEWS_OPENROAD),flow/views/sdc.tcl,VIEWS_LIBS="$(VIEWS_LIBS_slow_1p08V_125C)" \
	  VIEWS_SDC=$<)

# Every view read back: the netlist with each corner's SPEF and the func SDC,
# and with the slow and fast SPEF and every other mode's SDC, in sta; each
# timing model on a board of its own, against flat timing of its corner (the
# model check); the abstract and the netlist with supply pins against the
# kit's LEF in openroad. A warning that an object or net was not found fails.
VIEWS_CHECKS = $(foreach corner,$(VIEWS_CORNERS),func_$(corner) model_$(corner)) \
               $(foreach mode,shift capture mbist,$(mode)_slow_1p08V_125C $(mode)_fast_1p32V_m40C) layout
VIEWS_LEFS   = $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef \
               $(VIEWS_PLATFORM)/lef/sg13g2_io.lef $(VIEWS_PLATFORM)/lef/bondpad_70x70.lef \
               $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
                 $(VIEWS_KIT)/sg13g2_sram/lef/$(sram).lef)
views_mode   = $(firstword $(subst _, ,$*))
views_corner = $(patsubst $(views_mode)_%,%,$*)

# $(call views_check,TOOL,SCRIPT,VARIABLES)
define views_check
	@mkdir -p $(@D)
	@VIEWS_DESIGN=$(VIEWS_DESIGN) $(3) $(1) $(2) > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	@! grep -E "not found|Error" $@.part | head -5 | grep .
	@mv $@.part $@
endef

$(VIEWS_DIR)/readback/layout.log: $(VIEWS_FILES) flow/views/readback_layout.tcl
	$(call views_check,$(VIEWS_OPENROAD),flow/views/readback_layout.tcl,VIEWS_DB=$(VIEWS_DB) \
	  VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LEF=$(VIEWS_DIR)/$(VIEWS_DESIGN).lef VIEWS_NETLIST=$(VIEWS_DIR)/$(VIEWS_DESIGN)_pg.v)

# model check: slack at every signal pin, flat in one session and on the
# board around the model in another, since the board's instance of the chip
# would link to the flat netlist's module of the same name
VIEWS_FLAT_LOGS  = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/readback/flat_%.log)
VIEWS_MODEL_LOGS = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/readback/model_%.log)
VIEWS_OTHER_LOGS = $(filter-out $(VIEWS_MODEL_LOGS),$(VIEWS_CHECKS:%=$(VIEWS_DIR)/readback/%.log))

$(VIEWS_FLAT_LOGS): $(VIEWS_DIR)/readback/flat_%.log: $(VIEWS_DIR)/$(VIEWS_DESIGN).v $(VIEWS_DIR)/$(VIEWS_DESIGN)_%.spef \
  $(VIEWS_DIR)/$(VIEWS_DESIGN)_func.sdc flow/views/model_flat.tcl flow/views/model_paths.tcl
	$(call views_check,$(VIEWS_STA),flow/views/model_flat.tcl,VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
	  VIEWS_NETLIST=$(VIEWS_DIR)/$(VIEWS_DESIGN).v VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_DESIGN)_$*.spef \
	  VIEWS_SDC=$(VIEWS_DIR)/$(VIEWS_DESIGN)_func.sdc VIEWS_FIGURES=$(@D)/flat_$*.figures)

$(VIEWS_MODEL_LOGS): $(VIEWS_DIR)/readback/model_%.log: $(VIEWS_DIR)/readback/flat_%.log $(VIEWS_DIR)/$(VIEWS_DESIGN)_%_min.lib \
  $(VIEWS_DIR)/$(VIEWS_DESIGN)_%_max.lib flow/views/model_check.tcl flow/views/board.sdc
	$(call views_check,$(VIEWS_STA),flow/views/model_check.tcl,VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_CORNER=$* \
	  VIEWS_MODEL=$(VIEWS_DIR)/$(VIEWS_DESIGN)_$* VIEWS_LIBRARY=$(VIEWS_DESIGN)_$* VIEWS_WORK=$(@D) \
	  VIEWS_FIGURES=$(@D)/flat_$*.figures)

$(filter-out $(VIEWS_DIR)/readback/layout.log,$(VIEWS_OTHER_LOGS)): $(VIEWS_DIR)/readback/%.log: $(VIEWS_FILES) \
  flow/views/readback.tcl flow/views/port_slack.tcl
	$(call views_check,$(VIEWS_STA),flow/views/readback.tcl,VIEWS_LIBS="$(VIEWS_LIBS_$(views_corner))" \
	  VIEWS_MODE=$(views_mode) VIEWS_CORNER=$(views_corner) VIEWS_NETLIST=$(VIEWS_DIR)/$(VIEWS_DESIGN).v \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(views_corner).spef VIEWS_SDC=$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(views_mode).sdc)

$(VIEWS_DIR)/readback.txt: $(VIEWS_CHECKS:%=$(VIEWS_DIR)/readback/%.log)
	@for check in $(VIEWS_CHECKS); do \
	  grep -E "^(PORTS|LAYOUT|model:|worst slack|tns|Found)" $(VIEWS_DIR)/readback/$$check.log | sed "s/^/$$check: /"; \
	done > $@
	@cat $@

.PHONY: model-check model-check-bad
model-check: $(VIEWS_MODEL_LOGS)
	@grep -h "^model:" $^

# The model check must fail on a copy of the slow model without the setup arc
# of host_a[16], and on one with the late clock-to-output of nand_cle 0.2 ns
# longer.
MODEL_BAD = $(VIEWS_DIR)/model_check_bad
model-check-bad: $(VIEWS_DIR)/readback/flat_slow_1p08V_125C.log $(VIEWS_DIR)/$(VIEWS_DESIGN)_slow_1p08V_125C_min.lib \
  $(VIEWS_DIR)/$(VIEWS_DESIGN)_slow_1p08V_125C_max.lib flow/views/model_spoil.tcl
	@mkdir -p $(MODEL_BAD)
	@for spoil in drop shift; do \
	  VIEWS_SPOIL=$$spoil VIEWS_MODEL=$(VIEWS_DIR)/$(VIEWS_DESIGN)_slow_1p08V_125C \
	    VIEWS_SPOILED=$(MODEL_BAD)/$(VIEWS_DESIGN)_slow_1p08V_125C_$$spoil $(VIEWS_STA) flow/views/model_spoil.tcl || exit 1; \
	  if VIEWS_DESIGN=$(VIEWS_DESIGN) VIEWS_LIBS="$(VIEWS_LIBS_slow_1p08V_125C)" VIEWS_CORNER=slow_1p08V_125C \
	    VIEWS_MODEL=$(MODEL_BAD)/$(VIEWS_DESIGN)_slow_1p08V_125C_$$spoil VIEWS_LIBRARY=$(VIEWS_DESIGN)_slow_1p08V_125C \
	    VIEWS_WORK=$(MODEL_BAD) VIEWS_FIGURES=$(VIEWS_DIR)/readback/flat_slow_1p08V_125C.figures \
	    $(VIEWS_STA) flow/views/model_check.tcl > $(MODEL_BAD)/$$spoil.log 2>&1; then \
	    echo "model-check passed the $$spoil copy"; exit 1; \
	  fi; \
	done
	@grep -E "FAIL" $(MODEL_BAD)/drop.log $(MODEL_BAD)/shift.log
	@grep -qE "^host_a\[16\] +in +setup .* FAIL no board path" $(MODEL_BAD)/drop.log || \
	  { echo "model-check failed the drop copy without finding the missing arc"; exit 1; }
	@grep -qE "^nand_cle +out +setup .* FAIL 0\.(19|20)" $(MODEL_BAD)/shift.log || \
	  { echo "model-check failed the shift copy without finding the shifted arc"; exit 1; }
	@echo "model-check failed both spoiled models, as it must"

# scan chains traced in the final database, listed for the test note
CHAIN_LISTING ?= $(VIEWS_DIR)/scan_chains.txt
CHAIN_REPORT   = $(subst /results/,/reports/,$(VIEWS_RESULTS))/scan_chains.txt
CHAIN_RELEASED = doc/scan_chains.txt

# The build writes its listing into the build folder, and the committed
# listing, of the released build, must equal it below the header lines.
chain-order:
	@mkdir -p $(dir $(CHAIN_LISTING))
	CHAIN_DB=$(VIEWS_DB) CHAIN_LISTING=$(CHAIN_LISTING) CHAIN_REPORT=$(CHAIN_REPORT) \
	  $(VIEWS_OPENROAD) scripts/chain_order.tcl
	scripts/chain_listing.sh $(CHAIN_RELEASED) $(CHAIN_LISTING)

# The trace must fail on a copy with one register dropped from chain 3.
chain-order-bad:
	@mkdir -p $(VIEWS_DIR)/chain_order_bad
	@if CHAIN_DB=$(VIEWS_DB) CHAIN_LISTING=$(VIEWS_DIR)/chain_order_bad/scan_chains.txt CHAIN_REPORT=$(CHAIN_REPORT) \
	  $(VIEWS_OPENROAD) scripts/chain_order_bad.tcl > $(VIEWS_DIR)/chain_order_bad/run.log 2>&1; then \
	  echo "chain-order passed a spoiled database"; exit 1; \
	fi
	@grep -E "^(spoiled|CHAIN FAIL)" $(VIEWS_DIR)/chain_order_bad/run.log
	@grep -q "^CHAIN FAIL: register .* is on no chain" $(VIEWS_DIR)/chain_order_bad/run.log || \
	  { echo "chain-order failed the spoiled database without finding the dropped register"; exit 1; }
	@echo "chain-order failed the spoiled database, as it must"
	@awk '/^chain 3,/ {on = 1} on && /^ +460 / {held = $$0; next} {print} \
	  on && held != "" && /^ +461 / {print held; held = ""; on = 0}' $(CHAIN_RELEASED) \
	  > $(VIEWS_DIR)/chain_order_bad/swapped.txt
	@if scripts/chain_listing.sh $(CHAIN_RELEASED) $(VIEWS_DIR)/chain_order_bad/swapped.txt; then \
	  echo "the listing comparison passed registers 460 and 461 of chain 3 swapped"; exit 1; \
	fi
	@echo "the listing comparison failed registers 460 and 461 of chain 3 swapped, as it must"
