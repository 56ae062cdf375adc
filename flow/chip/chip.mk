CHIP := $(BUILD)/cwd_chip
CHIP_FLOW := flow/chip
CHIP_SDC := constraints/cwd_chip.func.sdc constraints/cwd_chip.shift.sdc constraints/cwd_chip.bist.sdc

CHIP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cwd_chip.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(CHIP_RTL)),)
CHIP_RTL := rtl/cwd_pkg.sv $(filter-out rtl/cwd_pkg.sv,$(wildcard rtl/*.sv))
endif

# the partition enters as its abstract and timing views: the routed hand-off
# views where they exist, else the placed ones, whose clock pin carries the
# whole untreed clock net. They are read as they stand, so their sums go
# into the floorplan's stamp but the chip's targets never rebuild them.
CHIP_PART_VIEWS ?= $(if $(wildcard $(BUILD)/cwd_part/handoff/cwd_part.lef),$(BUILD)/cwd_part/handoff,$(BUILD)/cwd_part/views)
CHIP_PART_LEF := $(CHIP_PART_VIEWS)/cwd_part.lef
CHIP_PART_SUMS = $(shell cat $(CHIP_PART_VIEWS)/cwd_part.lef $(CHIP_PART_VIEWS)/cwd_part_*.lib 2>/dev/null | sha256sum)

CHIP_REPORTS := $(CHIP)/reports
CHIP_ENV := LAYOUT_HOOKS=$(CURDIR)/$(LAYOUT_HOOKS) RESULTS=$(CURDIR)/$(CHIP)/layout REPORTS=$(CURDIR)/$(CHIP_REPORTS) \
            NETLIST=$(CURDIR)/$(CHIP)/synth/cwd_chip.v FLOW_SDC=$(CURDIR)/constraints/cwd_chip.func.sdc \
            PART_LEF=$(CURDIR)/$(CHIP_PART_LEF)
CHIP_COMMON := $(CHIP_FLOW)/kit.tcl $(CHIP_FLOW)/report.tcl $(CHIP_FLOW)/supplies.tcl $(CHIP_SDC) $(LAYOUT_HOOKS)

.PHONY: chip chip-synth chip-floorplan chip-scan chip-grid chip-place chip-image chip-drop flow-chip early-chip \
        chip-cts chip-groute chip-route chip-final chip-eco chip-gds chip-timing chip-final-hold chip-signoff fill-report fill-image

chip: chip-gds chip-image

chip-synth: $(CHIP)/synth/cwd_chip.v
chip-floorplan: $(CHIP)/layout/1_floorplan.odb
chip-scan: $(CHIP)/layout/2_scan.odb
chip-grid: $(CHIP)/layout/3_grid.odb
chip-place: $(CHIP)/layout/4_place.odb
chip-cts: $(CHIP)/layout/6_cts.odb
chip-groute: $(CHIP)/layout/7_groute.odb
chip-route: $(CHIP)/layout/8_route.odb
chip-final: $(CHIP)/layout/9_final.odb
chip-eco: $(CHIP)/layout/10_eco.odb
chip-gds: $(CHIP)/layout/final.gds
chip-image: $(CHIP_REPORTS)/4_place.png $(CHIP_REPORTS)/final.png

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
	python3 $(CHIP_FLOW)/check_sources.py signoff/cwd_chip.toml $(CHIP)/layout || \
	  { echo "grid: the feed points in signoff/cwd_chip.toml must follow the pads"; exit 1; }

$(eval $(call stamp,$(CHIP)/stamps/place,$(CHIP)/layout/3_grid.odb $(CHIP_COMMON) $(CHIP_FLOW)/place.tcl $(CHIP_FLOW)/modes.tcl,))
$(CHIP)/layout/4_place.odb: $(CHIP)/stamps/place
	$(CHIP_ENV) $(LAYOUT) $(CHIP_FLOW)/place.tcl > $(CHIP_REPORTS)/4_place.log 2>&1
	@cat $(CHIP_REPORTS)/4_place.summary
	for mode in shift bist; do \
	  $(CHIP_ENV) MODE=$$mode $(LAYOUT) $(CHIP_FLOW)/modes.tcl > $(CHIP_REPORTS)/4_place.$$mode.log 2>&1 || exit 1; \
	  echo "$$mode: `tr '\n' ' ' < $(CHIP_REPORTS)/4_place.$$mode.summary`"; \
	done

# the back end starts from the stitched placement where the scan stitch
# stage exists, else from the placement
CHIP_CTS_FROM ?= $(if $(wildcard $(CHIP_FLOW)/stitch.tcl),5_stitch,4_place)

# Clock tree with setup and hold repaired in the functional mode at the slow
# corner, then hold in the shift mode and at the fast corner, a session each.
CHIP_HOLD_PASSES := shift:slow func:fast shift:fast

$(eval $(call stamp,$(CHIP)/stamps/cts,$(CHIP)/layout/$(CHIP_CTS_FROM).odb $(CHIP_COMMON) $(CHIP_FLOW)/cts.tcl $(CHIP_FLOW)/hold.tcl,$(CHIP_CTS_FROM) $(CHIP_HOLD_PASSES)))
$(CHIP)/layout/6_cts.odb: $(CHIP)/stamps/cts
	$(CHIP_ENV) CTS_FROM=$(CHIP_CTS_FROM) $(LAYOUT) $(CHIP_FLOW)/cts.tcl > $(CHIP_REPORTS)/6_cts.log 2>&1
	@for pass in $(CHIP_HOLD_PASSES); do \
	  mode=$${pass%:*}; corner=$${pass#*:}; \
	  $(CHIP_ENV) STAGE=6_cts MODE=$$mode CORNER=$$corner $(LAYOUT) $(CHIP_FLOW)/hold.tcl \
	    > $(CHIP_REPORTS)/6_cts.$$mode.$$corner.log 2>&1 || exit 1; \
	  echo "$$mode $$corner `cat $(CHIP_REPORTS)/6_cts.$$mode.$$corner.summary`"; \
	done
	@cat $(CHIP_REPORTS)/6_cts.summary

$(eval $(call stamp,$(CHIP)/stamps/groute,$(CHIP)/layout/6_cts.odb $(CHIP_COMMON) $(CHIP_FLOW)/groute.tcl $(CHIP_FLOW)/bands.tcl,))
$(CHIP)/layout/7_groute.odb: $(CHIP)/stamps/groute
	$(CHIP_ENV) $(LAYOUT) $(CHIP_FLOW)/groute.tcl > $(CHIP_REPORTS)/7_groute.log 2>&1
	@grep -h "GRT-9010\|GRT-0018" $(CHIP_REPORTS)/7_groute.log | tail -n 2; cat $(CHIP_REPORTS)/7_groute.summary

$(eval $(call stamp,$(CHIP)/stamps/route,$(CHIP)/layout/7_groute.odb $(CHIP_COMMON) $(CHIP_FLOW)/route.tcl $(CHIP_FLOW)/bands.tcl,))
$(CHIP)/layout/8_route.odb: $(CHIP)/stamps/route
	$(CHIP_ENV) $(LAYOUT) $(CHIP_FLOW)/route.tcl > $(CHIP_REPORTS)/8_route.log 2>&1
	@cat $(CHIP_REPORTS)/8_route.summary

$(eval $(call stamp,$(CHIP)/stamps/final,$(CHIP)/layout/8_route.odb $(CHIP_COMMON) $(CHIP_FLOW)/final.tcl,))
$(CHIP)/layout/9_final.odb: $(CHIP)/stamps/final
	$(CHIP_ENV) $(LAYOUT) $(CHIP_FLOW)/final.tcl > $(CHIP_REPORTS)/9_final.log 2>&1
	@cat $(CHIP_REPORTS)/9_final.summary

# ECO on the finished layout, with the parasitics of a sign-off run where
# CHIP_ECO_PARASITICS names that run's parasitics folder. Limits are
# repaired in the first functional round at the slow corner (+limits). The
# shift round at the slow corner adds hold cells that can cost functional
# setup, so a last functional round at the slow corner follows it, without
# the limits' repair, which there buffered 668 nets and cost 0.2 ns on the
# SRAM reads into the BIST compare. A closing round (+slew) mends the SRAM
# inputs that the setup repair left near their slew limit.
CHIP_ECO_PARASITICS ?=
CHIP_ECO_PASSES := func:fast shift:fast func:slow+limits shift:slow func:slow func:slow+slew
$(eval $(call stamp,$(CHIP)/stamps/eco,$(CHIP)/layout/9_final.odb $(CHIP_COMMON) $(CHIP_FLOW)/eco.tcl $(CHIP_FLOW)/bands.tcl $(wildcard $(CHIP_ECO_PARASITICS)/*.spef),$(CHIP_ECO_PARASITICS) $(CHIP_ECO_PASSES)))

$(CHIP)/layout/10_eco.odb: $(CHIP)/stamps/eco
	@from=9_final; for pass in $(CHIP_ECO_PASSES); do \
	  mode=$${pass%%:*}; step=$${pass#*:}; corner=$${step%%+*}; limits=0; slew=0; \
	  [ $$step != $$corner+limits ] || limits=1; [ $$step != $$corner+slew ] || slew=1; \
	  log=$(CHIP_REPORTS)/10_eco.$$mode.$$corner; [ $$slew = 0 ] || log=$$log.slew; \
	  $(CHIP_ENV) ECO_FROM=$$from ECO_PARASITICS=$(CHIP_ECO_PARASITICS) MODE=$$mode CORNER=$$corner ECO_LIMITS=$$limits ECO_SLEW=$$slew \
	    $(LAYOUT) $(CHIP_FLOW)/eco.tcl > $$log.log 2>&1 || exit 1; \
	  grep -h "^eco:" $$log.log; from=10_eco; \
	done
	@cat $(CHIP_REPORTS)/10_eco.shift.slow.summary

# the layout that sign-off reads, and its GDS with the partitions', the
# kit's cells, SRAMs, pads and bond pads, the seal ring and metal fill
CHIP_PART_GDS ?= $(BUILD)/cwd_part/layout/final.gds
$(CHIP)/layout/final.def: $(CHIP)/layout/10_eco.odb
	cp $(CHIP)/layout/10_eco.def $@

$(eval $(call stamp,$(CHIP)/stamps/gds,$(CHIP)/layout/final.def $(CHIP_FLOW)/stream.py $(CHIP_FLOW)/fill.py,$(shell sha256sum $(CHIP_PART_GDS) 2>/dev/null)))
$(CHIP)/layout/final.gds: $(CHIP)/stamps/gds
	PART_LEF=$(CURDIR)/$(CHIP_PART_LEF) PART_GDS=$(CURDIR)/$(CHIP_PART_GDS) \
	  $(PYTHON_EXE) $(CHIP_FLOW)/stream.py $(CHIP)/layout/final.def $(CHIP)/gds $@ > $(CHIP_REPORTS)/gds.log 2>&1 || \
	  { tail -n 5 $(CHIP_REPORTS)/gds.log; exit 1; }
	@tail -n 4 $(CHIP_REPORTS)/gds.log

# Metal2 and Metal3 coverage of 800 um windows of the chip GDS, split into
# the partitions' wires, the SRAMs, the top's wires and the fill, with the
# free area that the fill leaves, and the partitions' signal wires that run
# within 0.5 um of fill. The windows are those that the release's DRC found
# under 25%; FILL_MARKERS adds those of a sign-off run's density report
# (drc/density.lyrdb).
FILL_REPORT_GDS ?= $(CHIP)/layout/final.gds
FILL_REPORT ?= $(CHIP_REPORTS)/fill_report.txt
FILL_WINDOWS ?= 400,400 400,800 400,2000 400,2400 800,800 800,2400 1600,400 1600,800 1600,1200 1600,1600 \
                1600,2000 1600,2400 2000,400 2000,800 2000,2000 2000,2400
FILL_MARKERS ?=
FILL_REPORT_THREADS ?= 3

fill-report:
	@mkdir -p $(dir $(FILL_REPORT))
	$(PYTHON_EXE) $(CHIP_FLOW)/fill_report.py --gds $(FILL_REPORT_GDS) --layers Metal2,Metal3 \
	  $(addprefix --window ,$(FILL_WINDOWS)) $(if $(FILL_MARKERS),--markers $(FILL_MARKERS)) \
	  --beside-fill 0.5 --threads $(FILL_REPORT_THREADS) > $(FILL_REPORT)
	@cat $(FILL_REPORT)

# Density of every layer that the kit's density rules name, global and in
# the 800 um windows, with its margin to the kit's limits, split by region
# of the floorplan (partitions, keep-out, the strip above u_part1, top SRAMs,
# spine and rows, pad ring, seal ring, the band between ring and core). A
# measurement for choosing the fill; the sign-off DRC gives the verdict.
DENSITY_GDS ?= $(CHIP)/layout/final.gds
DENSITY_REPORT ?= $(CHIP_REPORTS)/density_regions.txt
DENSITY_WINDOWS ?=
DENSITY_THREADS ?= 8

.PHONY: density-regions
density-regions:
	@mkdir -p $(dir $(DENSITY_REPORT))
	$(PYTHON_EXE) $(CHIP_FLOW)/density_regions.py --gds $(DENSITY_GDS) --outline $(CHIP)/layout/floorplan_outline.tcl \
	  $(addprefix --window ,$(DENSITY_WINDOWS)) --threads $(DENSITY_THREADS) > $(DENSITY_REPORT)
	@cat $(DENSITY_REPORT)

# The hold paths of two clock crossings that the functional mode makes
# false (ring_clk to clk into u_regs.cfg_wdata[15], the link FIFO's slots to
# u_dist.grp_data), in each mode at the fast corner and in the shift mode at
# the slow corner too, on the finished layout's routed wires: which mode's
# check asks for their delay cells.
TRACE_PASSES := func:fast shift:fast shift:slow bist:fast
TRACE_PATHS ?= {u_ring.held_addr* u_regs.cfg_wdata\\[15\\]*} {u_link.slot* u_dist.grp_data*}
.PHONY: hold-trace
hold-trace:
	@rm -f $(CHIP_REPORTS)/hold_trace.txt
	@for pass in $(TRACE_PASSES); do \
	  mode=$${pass%:*}; corner=$${pass#*:}; log=$(CHIP_REPORTS)/hold_trace.$$mode.$$corner.log; \
	  $(CHIP_ENV) MODE=$$mode CORNER=$$corner TRACE_PATHS="$(TRACE_PATHS)" $(LAYOUT) $(CHIP_FLOW)/hold_trace.tcl \
	    > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	  sed -n '/^trace: /,$$p' $$log >> $(CHIP_REPORTS)/hold_trace.txt; \
	done
	@grep "^trace: \|slack\|sg13g2_dly\|No paths" $(CHIP_REPORTS)/hold_trace.txt

# Metal2 drawn and fill of a crop of the chip GDS, for the run records
FILL_IMAGE_BOX ?= 2370,2770,2430,2830
FILL_IMAGE ?= $(CHIP_REPORTS)/fill_metal2.png
fill-image:
	@mkdir -p $(dir $(FILL_IMAGE))
	$(PYTHON_EXE) $(CHIP_FLOW)/fill_image.py --gds $(FILL_REPORT_GDS) --box $(FILL_IMAGE_BOX) --out $(FILL_IMAGE)

# Horizontal routing demand along the spine against its free tracks, by
# stretch, with the buses behind it and the spine height that the demand
# needs. A stepped spine is measured as its west and east stretches, one
# after the other. The global route of 7_groute is read from the guides
# saved in its database, since its DEF holds no wires.
SPINE_STAGE ?= final
SPINE_REPORT ?= $(CHIP_REPORTS)/spine_demand.$(SPINE_STAGE).txt
SPINE_GUIDES = $(if $(filter 7_groute,$(SPINE_STAGE)),$(SPINE_REPORT:.txt=.guide))
SPINE_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(CHIP_PART_LEF)

.PHONY: spine-demand
spine-demand:
	@mkdir -p $(dir $(SPINE_REPORT))
	$(if $(SPINE_GUIDES),GUIDES_FROM=$(abspath $(CHIP)/layout/7_groute.odb) GUIDES=$(abspath $(SPINE_GUIDES)) \
	  $(LAYOUT) $(CHIP_FLOW)/guides.tcl > $(SPINE_GUIDES).log 2>&1)
	python3 $(CHIP_FLOW)/spine_demand.py --def $(CHIP)/layout/$(SPINE_STAGE).def --outline $(CHIP)/layout/floorplan_outline.tcl \
	  $(addprefix --lef ,$(SPINE_LEFS)) $(if $(SPINE_GUIDES),--guides $(SPINE_GUIDES)) > $(SPINE_REPORT)
	@cat $(SPINE_REPORT)

# pictures of the placed and the finished chip, drawn by OpenROAD from the DEF
$(CHIP_REPORTS)/4_place.png: $(CHIP)/layout/4_place.odb $(CHIP_FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(CURDIR)/$(CHIP)/layout/4_place.def IMAGE=$(CURDIR)/$@ \
	  PART_LEF=$(CURDIR)/$(CHIP_PART_LEF) openroad -no_splash -exit $(CHIP_FLOW)/image.tcl > $(CHIP_REPORTS)/image.log 2>&1

$(CHIP_REPORTS)/final.png: $(CHIP)/layout/final.def $(CHIP_FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(CURDIR)/$(CHIP)/layout/final.def IMAGE=$(CURDIR)/$@ \
	  PART_LEF=$(CURDIR)/$(CHIP_PART_LEF) openroad -no_splash -exit $(CHIP_FLOW)/image.tcl > $(CHIP_REPORTS)/image.log 2>&1

# checks

# in a fresh build the partition's routed views come first
flow-chip: routed-views
	$(MAKE) --no-print-directory chip-route

# sign-off of the chip: timing and electrical between layouts, and the full
# run once the layout is complete
chip-timing: $(CHIP)/layout/final.def
	signoff run signoff/cwd_chip.toml --only slack,electrical --out $(CHIP)/so_timing

# hold of the finished layout in the layout's own timing, mode by mode at
# the fast corner, against sign-off's figures in a run record
FINAL_HOLD_MODES := func shift bist
chip-final-hold: $(CHIP)/layout/final.def
	@for mode in $(FINAL_HOLD_MODES); do \
	  $(CHIP_ENV) MODE=$$mode CORNER=fast $(LAYOUT) $(CHIP_FLOW)/final_hold.tcl \
	    > $(CHIP_REPORTS)/final_hold.$$mode.fast.log 2>&1 || { tail -n 5 $(CHIP_REPORTS)/final_hold.$$mode.fast.log; exit 1; }; \
	  grep -h "^final_hold: mode" $(CHIP_REPORTS)/final_hold.$$mode.fast.log; \
	done

chip-signoff: $(CHIP)/layout/final.gds
	signoff run signoff/cwd_chip.toml --out $(CHIP)/so_full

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
