CHIP := $(BUILD)/cwd_chip
CHIP_FLOW := flow/chip
CHIP_SDC := constraints/cwd_chip.func.sdc constraints/cwd_chip.shift.sdc constraints/cwd_chip.bist.sdc

CHIP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cwd_chip.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(CHIP_RTL)),)
CHIP_RTL := rtl/cwd_pkg.sv $(filter-out rtl/cwd_pkg.sv,$(wildcard rtl/*.sv))
endif

# the partition enters as its abstract and timing views. They are read as
# they stand, so their sums go into the floorplan's stamp but the chip's
# targets never rebuild them.
CHIP_PART_LEF := $(BUILD)/cwd_part/views/cwd_part.lef
CHIP_PART_SUMS = $(shell cat $(BUILD)/cwd_part/views/cwd_part*.lef $(BUILD)/cwd_part/views/cwd_part_*.lib 2>/dev/null | sha256sum)

CHIP_REPORTS := $(CHIP)/reports
CHIP_ENV := RESULTS=$(CURDIR)/$(CHIP)/layout REPORTS=$(CURDIR)/$(CHIP_REPORTS) \
            NETLIST=$(CURDIR)/$(CHIP)/synth/cwd_chip.v FLOW_SDC=$(CURDIR)/constraints/cwd_chip.func.sdc \
            PART_LEF=$(CURDIR)/$(CHIP_PART_LEF)
CHIP_COMMON := $(CHIP_FLOW)/kit.tcl $(CHIP_FLOW)/report.tcl $(CHIP_FLOW)/supplies.tcl $(CHIP_SDC)

.PHONY: chip chip-synth chip-floorplan chip-scan chip-grid chip-place chip-image chip-drop flow-chip early-chip

chip: chip-place chip-image

chip-synth: $(CHIP)/synth/cwd_chip.v
chip-floorplan: $(CHIP)/layout/1_floorplan.odb
chip-scan: $(CHIP)/layout/2_scan.odb
chip-grid: $(CHIP)/layout/3_grid.odb
chip-place: $(CHIP)/layout/4_place.odb
chip-image: $(CHIP_REPORTS)/4_place.png

# synthesis of the top, with the partition as a black box
$(eval $(call stamp,$(CHIP)/stamps/synth,$(CHIP_RTL) tools/synth_chip.tcl $(CHIP_SDC),))
$(CHIP)/synth/cwd_chip.v: $(CHIP)/stamps/synth
	@mkdir -p $(@D)
	$(SYNTHESIZE_CHIP) $(@D) constraints/cwd_chip.func.sdc $(CHIP_RTL) > $(@D)/synth.log 2>&1
	@cat $(@D)/counts.txt

# layout stages: each reads the database of the one before and saves its own

$(eval $(call stamp,$(CHIP)/stamps/floorplan,$(CHIP)/synth/cwd_chip.v $(CHIP_COMMON) $(CHIP_FLOW)/floorplan.tcl $(CHIP_FLOW)/floorplan.py $(CHIP_FLOW)/pads.py,$$(CHIP_PART_SUMS)))
$(CHIP)/layout/1_floorplan.odb: $(CHIP)/stamps/floorplan
	@mkdir -p $(@D) $(CHIP_REPORTS)
	$(CHIP_ENV) $(LAYOUT) $(CHIP_FLOW)/floorplan.tcl > $(CHIP_REPORTS)/1_floorplan.log 2>&1

$(eval $(call stamp,$(CHIP)/stamps/scan,$(CHIP)/layout/1_floorplan.odb $(CHIP_COMMON) $(CHIP_FLOW)/scan.tcl,))
$(CHIP)/layout/2_scan.odb: $(CHIP)/stamps/scan
	$(CHIP_ENV) $(LAYOUT) $(CHIP_FLOW)/scan.tcl > $(CHIP_REPORTS)/2_scan.log 2>&1

$(eval $(call stamp,$(CHIP)/stamps/grid,$(CHIP)/layout/2_scan.odb $(CHIP_COMMON) $(CHIP_FLOW)/grid.tcl $(CHIP_FLOW)/pad_straps.tcl,))
$(CHIP)/layout/3_grid.odb: $(CHIP)/stamps/grid
	$(CHIP_ENV) $(LAYOUT) $(CHIP_FLOW)/grid.tcl > $(CHIP_REPORTS)/3_grid.log 2>&1

$(eval $(call stamp,$(CHIP)/stamps/place,$(CHIP)/layout/3_grid.odb $(CHIP_COMMON) $(CHIP_FLOW)/place.tcl $(CHIP_FLOW)/modes.tcl,))
$(CHIP)/layout/4_place.odb: $(CHIP)/stamps/place
	$(CHIP_ENV) $(LAYOUT) $(CHIP_FLOW)/place.tcl > $(CHIP_REPORTS)/4_place.log 2>&1
	@cat $(CHIP_REPORTS)/4_place.summary
	for mode in shift bist; do \
	  $(CHIP_ENV) MODE=$$mode $(LAYOUT) $(CHIP_FLOW)/modes.tcl > $(CHIP_REPORTS)/4_place.$$mode.log 2>&1 || exit 1; \
	  echo "$$mode: `tr '\n' ' ' < $(CHIP_REPORTS)/4_place.$$mode.summary`"; \
	done

# picture of the placed chip, drawn by OpenROAD from the DEF
$(CHIP_REPORTS)/4_place.png: $(CHIP)/layout/4_place.odb $(CHIP_FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(CURDIR)/$(CHIP)/layout/4_place.def IMAGE=$(CURDIR)/$@ \
	  PART_LEF=$(CURDIR)/$(CHIP_PART_LEF) openroad -no_splash -exit $(CHIP_FLOW)/image.tcl > $(CHIP_REPORTS)/image.log 2>&1

# checks

# in a fresh build the partition's views come first
flow-chip: views
	$(MAKE) --no-print-directory chip-place

early-chip: chip-place
	signoff run signoff/cwd_chip.toml --early $(CHIP)/layout/4_place.def

# static drop of the placed top from the pads' feed points, with an assumed
# power for each partition; fails over the top's share of the limit, or
# where the sign-off configuration's feed points are not this layout's
CHIP_PARTITION_MW ?= 45
CHIP_DROP_LIMIT_PCT ?= 1.0

chip-drop: $(CHIP_REPORTS)/drop.rpt
$(eval $(call stamp,$(CHIP)/stamps/drop,$(CHIP)/layout/4_place.odb $(CHIP_FLOW)/drop.tcl,$(CHIP_PARTITION_MW) $(CHIP_DROP_LIMIT_PCT)))
$(CHIP_REPORTS)/drop.rpt: $(CHIP)/stamps/drop signoff/cwd_chip.toml $(CHIP_FLOW)/sources.py
	python3 $(CHIP_FLOW)/sources.py signoff/cwd_chip.toml $(CHIP)/layout
	$(CHIP_ENV) PARTITION_MW=$(CHIP_PARTITION_MW) DROP_LIMIT_PCT=$(CHIP_DROP_LIMIT_PCT) \
	  $(LAYOUT) $(CHIP_FLOW)/drop.tcl > $(CHIP_REPORTS)/drop.log 2>&1 || { tail -n 3 $(CHIP_REPORTS)/drop.log; rm -f $@; exit 1; }
	@cat $@
