SIGNOFF ?= signoff
CONFIG := signoff/archerfish.toml
BUILD := build
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all test ci lint lock bench mutants coverage xcheck xcheck-bad early signoff model

all: test

# the README's test command
test: lock bench xcheck xcheck-bad

lint:
	verilator --lint-only -Wno-fatal --top-module archerfish_chip $(RTL) 2>&1 | tee $(BUILD)/lint.log | tail -5

lock:
	$(SIGNOFF) run $(CONFIG) --only lock,design --out $(BUILD)/signoff/lock

bench:
	$(SIGNOFF) run $(CONFIG) -j 4 --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j 8 --only mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j 6 --only coverage --out $(BUILD)/signoff/coverage

xcheck:
	scripts/xcheck.sh $(BUILD)/xcheck

# the same check on a bad input (no reset) must fail
xcheck-bad:
	! scripts/xcheck.sh $(BUILD)/xcheck-bad +noreset

# the protocol models run outside CI; rumur comes from Debian
.PHONY: model-tools
model-tools:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)

model model-plan: model-tools

-include model/model.mk
-include flow/flow.mk

# constraints and taps of every mode on the placed database
FLOW_PLACED := build/flow/results/ihp-sg13g2/archerfish/base/3_place.odb
early: place
	$(SIGNOFF) run $(CONFIG) -j 8 --early $(FLOW_PLACED) --out $(BUILD)/signoff/early

# Full sign-off of release 1.2, laid out in its patched copy (eco/release12.mk).
# The run compares its figures with runs/signoff.csv and does not rewrite it,
# so that it leaves the checkout as it found it. After a change that moves
# them, `signoff run signoff/archerfish_rel12.toml --record` in the copy
# renews the file.
.PHONY: own-checks
signoff: rel12-signoff

# seal ring and fill on the routed chip
PYTHON_EXE  ?= python3
SEAL_RING   = $(BUILD)/gdsfinish/sealring.gds
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_SIDE    = $(shell awk '/^export DIE_AREA/ {print $$6 - $$4}' flow/core_side.mk)
CHIP_GDS    = $(FLOW_RESULTS)/7_chip.gds

.PHONY: chip-gds check-tm2 check-tm2-bad
chip-gds: final
	@mkdir -p $(BUILD)/gdsfinish
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd output=$(abspath $(SEAL_RING))
	$(PYTHON_EXE) flow/seal_fill.py --seal $(SEAL_RING) $(FLOW_RESULTS)/6_final.gds $(CHIP_GDS)

# TopMetal2 spacing (TM2.bR) on the chip GDS
check-tm2:
	$(PYTHON_EXE) scripts/check_tm2.py $(CHIP_GDS)

# the same check on bad inputs must fail
check-tm2-bad:
	$(PYTHON_EXE) scripts/check_tm2_bad.py $(BUILD)/gdsfinish

own-checks: xcheck xcheck-bad scan-shift scan-shift-bad clock-checks clock-checks-bad check-tm2 check-tm2-bad \
  power-sources power-sources-bad chain-order chain-order-bad model-check model-check-bad

.PHONY: scan-shift scan-shift-bad clock-checks clock-checks-bad
FLOW_FINAL := build/flow/results/ihp-sg13g2/archerfish/base/6_final

# scan shift of the final netlist through every chain (Icarus)
scan-shift:
	scripts/scan_shift.sh $(FLOW_FINAL).v $(BUILD)/scan/final

# the same check must fail on a netlist with one chain broken
scan-shift-bad:
	scripts/scan_shift_bad.sh $(FLOW_FINAL).v $(BUILD)/scan/bad

# clock tree, strobe pulse and utilization targets on the final layout
clock-checks:
	scripts/clock_checks.sh $(BUILD)/clockcheck $(FLOW_FINAL).odb

# the same checks on spoiled copies of the final layout must fail
clock-checks-bad:
	scripts/clock_checks_bad.sh $(BUILD)/clockcheck/bad $(FLOW_FINAL).odb

# IR feed points: one strap at each core supply pad, and the [power] sources
# of the sign-off configuration equal to those the final layout gives
.PHONY: power-sources power-sources-bad
power-sources:
	@mkdir -p $(BUILD)/power
	POWER_ODB=$(FLOW_FINAL).odb openroad -no_init -exit scripts/power_sources.tcl > $(BUILD)/power/sources.txt
	grep '^sources' $(CONFIG) > $(BUILD)/power/sources_config.txt
	grep '^sources' $(BUILD)/power/sources.txt | diff - $(BUILD)/power/sources_config.txt

# the same check without the strap of the north VDD pad must fail
power-sources-bad:
	@mkdir -p $(BUILD)/power
	! POWER_DROP_STRAP=u_pad_vdd_north POWER_ODB=$(FLOW_FINAL).odb openroad -no_init -exit \
	  scripts/power_sources.tcl > $(BUILD)/power/sources_bad.txt

# picture of the final layout for the run records
.PHONY: layout-png
layout-png:
	$(PYTHON_EXE) scripts/layout_png.py $(FLOW_RESULTS)/6_final.gds $(BUILD)/layout.png 700 \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

# hand-off views and the scan chain listing
-include flow/views.mk

# release 1.2
-include eco/release12.mk
