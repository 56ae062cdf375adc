# Release 1.3: a functional ECO on the routed chip of release 1.2. The
# frozen sources stay as they are, so that the chip's own targets still
# rebuild release 1.2; the change is a patch in eco/ applied to copies.
ECO := $(BUILD)/eco
ECO_RTL_PATCH := eco/rtl.patch
ECO_RTL_DIR := $(ECO)/rtl

.PHONY: eco-rtl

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
	cp $(CHIP)/layout/floorplan_outline.tcl $(CHIP)/layout/floorplan_plan.json $(CHIP_ECO)/layout/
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

-include flow/eco/bist_start.mk
