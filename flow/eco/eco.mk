# Release 1.3: a functional ECO on the routed chip of release 1.2. The
# frozen sources stay as they are, so that the chip's own targets still
# rebuild release 1.2; the change is a patch in eco/ applied to copies.
ECO := $(BUILD)/eco
ECO_RTL_PATCH := eco/rtl.patch
ECO_RTL_DIR := $(ECO)/rtl

.PHONY: eco eco-rtl

# everything that the ECO's sign-off reads
eco: eco-rtl eco-tb eco-synth eco-gds eco-chains

# patched copy of the RTL
eco-rtl: $(ECO)/stamps/rtl.done
$(eval $(call stamp,$(ECO)/stamps/rtl,$(wildcard rtl/*.sv) $(ECO_RTL_PATCH),))
$(ECO)/stamps/rtl.done: $(ECO)/stamps/rtl
	@rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO)
	cp -r rtl $(ECO_RTL_DIR)
	patch -s -p1 -d $(ECO) < $(ECO_RTL_PATCH)
	@touch $@

# the ECO'd chip: its synthesized netlist, layout and GDS
CHIP_ECO := $(BUILD)/cwd_chip_eco
CHIP_ECO_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(CHIP_RTL))
CHIP_ECO_REPORTS := $(CHIP_ECO)/reports
CHIP_ECO_ENV := LAYOUT_HOOKS=$(CURDIR)/$(LAYOUT_HOOKS) RESULTS=$(CURDIR)/$(CHIP_ECO)/layout REPORTS=$(CURDIR)/$(CHIP_ECO_REPORTS) \
                FLOW_SDC=$(CURDIR)/constraints/cwd_chip.func.sdc PART_LEF=$(CURDIR)/$(CHIP_PART_LEF)

.PHONY: eco-synth eco-layout eco-gds

# the patched RTL's netlist, which the ECO'd layout is proved against
eco-synth: $(CHIP_ECO)/synth/cwd_chip.v
$(eval $(call stamp,$(CHIP_ECO)/stamps/synth,$(ECO)/stamps/rtl tools/synth_chip.tcl $(CHIP_SDC),))
$(CHIP_ECO)/synth/cwd_chip.v: $(CHIP_ECO)/stamps/synth $(ECO)/stamps/rtl.done
	@mkdir -p $(@D)
	$(SYNTHESIZE_CHIP) $(@D) constraints/cwd_chip.func.sdc $(CHIP_ECO_RTL) > $(@D)/synth.log 2>&1
	@cat $(@D)/counts.txt

# the change on release 1.2's routed and filled database
eco-layout: $(CHIP_ECO)/layout/11_func_eco.odb
$(eval $(call stamp,$(CHIP_ECO)/stamps/layout,$(CHIP)/layout/10_eco.odb $(CHIP_COMMON) $(CHIP_FLOW)/func_eco.tcl $(CHIP_FLOW)/bands.tcl,))
$(CHIP_ECO)/layout/11_func_eco.odb: $(CHIP_ECO)/stamps/layout
	@mkdir -p $(@D) $(CHIP_ECO_REPORTS)
	$(CHIP_ECO_ENV) ECO_START=$(CURDIR)/$(CHIP)/layout/10_eco.odb $(LAYOUT) $(CHIP_FLOW)/func_eco.tcl \
	  > $(CHIP_ECO_REPORTS)/11_func_eco.log 2>&1 || { tail -n 5 $(CHIP_ECO_REPORTS)/11_func_eco.log; exit 1; }
	@grep -h "^func_eco:" $(CHIP_ECO_REPORTS)/11_func_eco.log; cat $(CHIP_ECO_REPORTS)/11_func_eco.summary

# the layout that the ECO's sign-off reads, and its GDS, streamed and
# filled as release 1.2's
$(CHIP_ECO)/layout/final.def: $(CHIP_ECO)/layout/11_func_eco.odb
	cp $(CHIP)/layout/floorplan_outline.tcl $(CHIP)/layout/floorplan_plan.json $(CHIP)/layout/sources_*.txt $(CHIP_ECO)/layout/
	cp $(CHIP_ECO)/layout/11_func_eco.def $@

$(CHIP_ECO)/layout/final.v: $(CHIP_ECO)/layout/11_func_eco.odb
	cp $(CHIP_ECO)/layout/11_func_eco.v $@

$(eval $(call stamp,$(CHIP_ECO)/stamps/gds,$(CHIP_ECO)/layout/final.def $(CHIP_FLOW)/stream.py $(CHIP_FLOW)/fill.py,$(shell sha256sum $(CHIP_PART_GDS) 2>/dev/null)))
eco-gds: $(CHIP_ECO)/layout/final.gds
$(CHIP_ECO)/layout/final.gds: $(CHIP_ECO)/stamps/gds $(CHIP_ECO)/layout/final.v
	PART_LEF=$(CURDIR)/$(CHIP_PART_LEF) PART_GDS=$(CURDIR)/$(CHIP_PART_GDS) \
	  $(PYTHON_EXE) $(CHIP_FLOW)/stream.py $(CHIP_ECO)/layout/final.def $(CHIP_ECO)/gds $@ > $(CHIP_ECO_REPORTS)/gds.log 2>&1 || \
	  { tail -n 5 $(CHIP_ECO_REPORTS)/gds.log; exit 1; }
	@tail -n 4 $(CHIP_ECO_REPORTS)/gds.log


# scan segments of the ECO'd netlist, traced from the partitions' scan
# inputs back to the pads, in the stitch report's format
ECO_CHAINS := $(CHIP_ECO_REPORTS)/11_func_eco.chains

.PHONY: eco-chains eco-chains-selftest eco-equiv-chip
eco-chains: $(ECO_CHAINS)
$(ECO_CHAINS): $(CHIP_ECO)/layout/final.v flow/eco/scan_chains.py
	python3 flow/eco/scan_chains.py $< --order $(CHIP_ECO_REPORTS)/11_func_eco.chain_order > $@.new || \
	  { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@ && cat $@

# a copy whose held[0] still takes its scan data from held[2] leaves the new
# flop off every segment, which must fail
eco-chains-selftest: $(CHIP_ECO)/layout/final.v
	@mkdir -p $(CHECKS)/eco_chains
	sed '/u_bist_start.held\[0\]\$$_DFF_PN0_ /,/;/ s/\.SCD(\\u_bist_start.held\[3\] )/.SCD(\\u_bist_start.held[2] )/' $< \
	  > $(CHECKS)/eco_chains/skip_held3.v
	@! cmp -s $< $(CHECKS)/eco_chains/skip_held3.v
	@if python3 flow/eco/scan_chains.py $(CHECKS)/eco_chains/skip_held3.v --order $(CHECKS)/eco_chains/order.txt \
	     > $(CHECKS)/eco_chains/skip_held3.txt; then cat $(CHECKS)/eco_chains/skip_held3.txt; \
	  echo "eco-chains-selftest: the chain without held[3] passed"; exit 1; fi
	grep "^FAIL 1 scan flops on no segment" $(CHECKS)/eco_chains/skip_held3.txt
	@echo "eco-chains-selftest: the flop left off the chains failed, as it must"

# the ECO'd netlist against the patched RTL, in the chip's two proofs
ECO_EQUIV_LAST ?= $(CHIP_ECO)/layout/final.v
eco-equiv-chip: $(CHIP_ECO)/synth/cwd_chip.v $(ECO_EQUIV_LAST)
	$(CHIP_EQUIV_WORDS) BLACKBOXES=cwd_part \
	  $(EQUIVALENCE) cwd_chip $(CHIP_ECO)/synth/cwd_chip.v $(CHIP_ECO)/synth/stages $(GATE)/cwd_chip_eco_equiv $(CHIP_ECO_RTL)
	$(CHIP_EQUIV_WORDS) EXTRA_LIBS=$(CHIP_PART_VIEWS)/cwd_part_slow.lib \
	  $(EQUIVALENCE_NETLISTS) cwd_chip $(CHIP_ECO)/synth/cwd_chip.v $(ECO_EQUIV_LAST) $(GATE)/cwd_chip_eco_equiv_routed

# the patched testbench, coverage and mutants on the patched RTL
.PHONY: function-chip-eco
function-chip-eco: eco-rtl eco-tb
	signoff run signoff/cwd_chip_eco.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/cwd_chip_eco.function

# The project's checks of the chip, pointed at the ECO'd database, its
# sign-off run and the patched RTL. The partition's checks and the chip's
# floorplan check read what release 1.2 built, which the ECO leaves as it is.
ECO_SIGNOFF := $(BUILD)/signoff/cwd_chip_eco
ECO_CHECK_VARS = KEEPOUT_GDS=$(CHIP_ECO)/layout/final.gds SRAM_FILL_GDS=$(CHIP_ECO)/layout/final.gds \
  RESET_X_FILES="$(CHIP_ECO_RTL) tb/unit/top_cells.sv" \
  SCAN_CHIP_NETLIST=$(CHIP_ECO)/layout/final.v SCAN_CHIP_CHAINS=$(ECO_CHAINS) \
  GATE_CHIP_FROM=$(CHIP_ECO)/layout/11_func_eco.odb \
  FLAT_CHIP_RUN=$(ECO_SIGNOFF) CURRENT_CHIP_RUN=$(ECO_SIGNOFF) \
  SHIFT_CHIP_LAYOUT=$(CHIP_ECO)/layout SHIFT_CHIP_STAGE=11_func_eco BIST_CHIP_NETLIST=$(CHIP_ECO)/layout/final.v \
  HANDOFF_CHIP_FROM=$(CHIP_ECO)/layout HANDOFF_CHIP_STAGE=11_func_eco HANDOFF_CHIP_RUN=cwd_chip_eco \
  HANDOFF_CHIP_EQUIV=eco-equiv-chip

ECO_OWN_CHECKS := floorplan-check keepout-check sram-fill-check reset-x eco-bist-start eco-chip-bench eco-chains \
                  scan-shift gate-part gate-chip equiv-part eco-equiv-chip flat-timing current-part current-chip scan-power \
                  shift-drop-part shift-drop-chip bist-gate handoff

-include flow/eco/bist_start.mk
-include flow/eco/bench.mk
