# Release 1.2: release 1.1's checkout with the RTL and bench patches of eco/,
# laid out from synthesis. The patched copy is a worktree of the commit
# checked out here (build/rel12/src) with a build folder of its own
# (build/rel12/work), so the checkout and its build stay release 1.1's. The
# outer targets run here, the flow and the checks inside the copy.

REL12_DIR      = build/rel12
REL12_SRC      = $(REL12_DIR)/src
REL12_PATCHES  = eco/rtl.patch eco/bench.patch
REL12_CONFIG   = signoff/archerfish_rel12.toml
REL12_MAKE     = $(MAKE) --no-print-directory -C $(REL12_SRC)
REL12_THREADS ?= 7

.PHONY: rel12-src rel12-place rel12-early rel12-floorplan-checks rel12-bench rel12-mutants rel12-coverage \
  rel12-signoff rel12-tree-signoff \
  check-rdc check-rdc-release11

# The copy is made again when the commit or a patch changes; uncommitted
# changes of the checkout do not reach it.
rel12-src:
	@mkdir -p $(REL12_DIR)/work
	@key=$$( (git rev-parse HEAD; cat $(REL12_PATCHES)) | sha256sum | cut -c1-16); \
	if [ -d $(REL12_SRC) ] && [ "$$(cat $(REL12_DIR)/src.key 2>/dev/null)" = "$$key" ]; then \
	  echo "rel12-src: inputs unchanged, keeping $(REL12_SRC)"; \
	else \
	  rm -f $(REL12_DIR)/src.key; \
	  git worktree remove --force $(REL12_SRC) 2>/dev/null; rm -rf $(REL12_SRC); git worktree prune; \
	  git worktree add --detach $(REL12_SRC) HEAD && \
	  for patch in $(REL12_PATCHES); do patch -s -p1 -d $(REL12_SRC) < $$patch || exit 1; done && \
	  ln -s ../work $(REL12_SRC)/build && echo $$key > $(REL12_DIR)/src.key && echo "rel12-src: copy patched"; \
	fi

# the checks of continuous integration, on the copy
rel12-bench: rel12-src
	cd $(REL12_SRC) && $(SIGNOFF) run $(REL12_CONFIG) -j 4 --only lock,design,bench --out build/signoff/bench

rel12-place: rel12-src
	$(REL12_MAKE) place

rel12-early: rel12-place
	$(REL12_MAKE) early CONFIG=$(REL12_CONFIG)

rel12-floorplan-checks: rel12-place
	$(REL12_MAKE) check-floorplan check-floorplan-fails

# Full sign-off of release 1.2: the flow to the chip GDS, the views, the
# command and the project's own checks in the copy, then the reset-domain
# crossing check on release 1.1's synthesized netlist, which must fail.
rel12-signoff: rel12-src
	@status=0; \
	$(REL12_MAKE) rel12-tree-signoff CONFIG=$(REL12_CONFIG) || status=1; \
	$(MAKE) --no-print-directory check-rdc-release11 || status=1; \
	exit $$status

rel12-tree-signoff: chip-gds
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(REL12_THREADS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) -k own-checks check-rdc CONFIG=$(CONFIG) || status=1; \
	exit $$status

# The reset-domain crossing check must pass on release 1.2's final netlist
# and fail on release 1.1's synthesized netlist.
check-rdc:
	@mkdir -p $(BUILD)/rdc
	python3 scripts/check_rdc.py $(FLOW_FINAL).v --report $(BUILD)/rdc/final.txt

check-rdc-release11: synth
	@mkdir -p $(BUILD)/rdc
	! python3 scripts/check_rdc.py $(FLOW_RESULTS)/1_2_yosys.v --report $(BUILD)/rdc/release11.txt

rel12-mutants: rel12-src
	$(REL12_MAKE) mutants CONFIG=$(REL12_CONFIG)

rel12-coverage: rel12-src
	$(REL12_MAKE) coverage CONFIG=$(REL12_CONFIG)
