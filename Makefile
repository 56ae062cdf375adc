include tools/tools.mk

BUILD := build

.PHONY: all part chip ci signoff own-selftest synth synth-unit floorplan scan grid place views image congestion modes \
        flow-part early-part equiv-part function-part function-chip model-test tool-versions FORCE
.DELETE_ON_ERROR:

all: part

ci:
	python3 flow/ci.py

# content stamps: a stamp file is rewritten only when the sums of its inputs
# or its settings change, so a stage reruns on new content, never on a date
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# partition

PART := $(BUILD)/cwd_part
PART_FLOW := flow/part
PART_SDC := constraints/cwd_part.func.sdc constraints/cwd_part.shift.sdc constraints/cwd_part.bist.sdc

PART_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cwd_part.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(PART_RTL)),)
PART_RTL := rtl/cwd_pkg.sv $(filter-out rtl/cwd_pkg.sv rtl/cwd_chip.sv,$(wildcard rtl/*.sv))
endif

UTILIZATION := 62
ASPECT := 0.87

PART_REPORTS := $(PART)/reports
PART_ENV := LEVEL=cwd_part RESULTS=$(CURDIR)/$(PART)/layout REPORTS=$(CURDIR)/$(PART_REPORTS) \
            NETLIST=$(CURDIR)/$(PART)/synth/cwd_part.v FLOW_SDC=$(CURDIR)/constraints/cwd_part.func.sdc

part: stitch views

synth: $(PART)/synth/cwd_part.v
synth-unit: $(PART)/unit/cwd_cancel_unit.v
floorplan: $(PART)/layout/1_floorplan.odb
scan: $(PART)/layout/2_scan.odb
grid: $(PART)/layout/3_grid.odb
place: $(PART)/layout/4_place.odb

$(eval $(call stamp,$(PART)/stamps/synth,$(PART_RTL) tools/synth.tcl $(PART_SDC),))
$(PART)/synth/cwd_part.v: $(PART)/stamps/synth
	@mkdir -p $(@D)
	$(SYNTHESIZE) cwd_part $(@D) constraints/cwd_part.func.sdc $(PART_RTL) > $(@D)/synth.log 2>&1
	@grep -h "FLOW-040" $(@D)/synth.log; cat $(@D)/counts.txt

# one canceller unit alone, for its cell count
$(eval $(call stamp,$(PART)/stamps/unit,$(PART_RTL) tools/synth.tcl,))
$(PART)/unit/cwd_cancel_unit.v: $(PART)/stamps/unit
	@mkdir -p $(@D)
	$(SYNTHESIZE) cwd_cancel_unit $(@D) - $(PART_RTL) > $(@D)/synth.log 2>&1
	@grep -h "FLOW-040" $(@D)/synth.log; cat $(@D)/counts.txt

# layout stages: each reads the database of the one before and saves its own

LAYOUT_COMMON := $(PART_FLOW)/kit.tcl $(PART_FLOW)/report.tcl $(PART_SDC)

$(eval $(call stamp,$(PART)/stamps/floorplan,$(PART)/synth/cwd_part.v $(LAYOUT_COMMON) $(PART_FLOW)/floorplan.tcl $(PART_FLOW)/floorplan.py,$(UTILIZATION) $(ASPECT)))
$(PART)/layout/1_floorplan.odb: $(PART)/stamps/floorplan
	@mkdir -p $(@D) $(PART_REPORTS)
	$(PART_ENV) UTILIZATION=$(UTILIZATION) ASPECT=$(ASPECT) $(LAYOUT) $(PART_FLOW)/floorplan.tcl > $(PART_REPORTS)/1_floorplan.log 2>&1

$(eval $(call stamp,$(PART)/stamps/scan,$(PART)/layout/1_floorplan.odb $(LAYOUT_COMMON) $(PART_FLOW)/scan.tcl,))
$(PART)/layout/2_scan.odb: $(PART)/stamps/scan
	$(PART_ENV) $(LAYOUT) $(PART_FLOW)/scan.tcl > $(PART_REPORTS)/2_scan.log 2>&1

$(eval $(call stamp,$(PART)/stamps/grid,$(PART)/layout/2_scan.odb $(LAYOUT_COMMON) $(PART_FLOW)/grid.tcl,))
$(PART)/layout/3_grid.odb: $(PART)/stamps/grid
	$(PART_ENV) $(LAYOUT) $(PART_FLOW)/grid.tcl > $(PART_REPORTS)/3_grid.log 2>&1

$(eval $(call stamp,$(PART)/stamps/place,$(PART)/layout/3_grid.odb $(LAYOUT_COMMON) $(PART_FLOW)/place.tcl,))
$(PART)/layout/4_place.odb: $(PART)/stamps/place
	$(PART_ENV) $(LAYOUT) $(PART_FLOW)/place.tcl > $(PART_REPORTS)/4_place.log 2>&1
	@tail -n 12 $(PART_REPORTS)/4_place.summary

# the newest layout: the placement with its scan chains stitched
PART_LAST := 5_stitch

# views for the chip: the abstract from the newest layout, and one Liberty
# view per corner, each in a session of its own. The views take no driving
# cell, since the chip's own drivers replace it.
VIEW_FROM ?= $(PART_LAST)
VIEW_CORNERS := slow typ fast

views: $(PART)/views/cwd_part.lef

$(eval $(call stamp,$(PART)/stamps/views,$(PART)/layout/$(VIEW_FROM).odb $(PART_FLOW)/kit.tcl $(PART_FLOW)/abstract.tcl $(PART_FLOW)/timing_view.tcl constraints/cwd_part.func.sdc,$(VIEW_FROM) $(VIEW_CORNERS)))
$(PART)/views/cwd_part.lef: $(PART)/stamps/views
	@mkdir -p $(@D)
	grep -v set_driving_cell constraints/cwd_part.func.sdc > $(@D)/cwd_part.sdc
	$(PART_ENV) VIEW_FROM=$(VIEW_FROM) $(LAYOUT) $(PART_FLOW)/abstract.tcl > $(PART_REPORTS)/abstract.log 2>&1
	@for corner in $(VIEW_CORNERS); do \
	  $(PART_ENV) VIEW_FROM=$(VIEW_FROM) CORNER=$$corner VIEW_SDC=$(CURDIR)/$(@D)/cwd_part.sdc \
	    $(LAYOUT) $(PART_FLOW)/timing_view.tcl > $(PART_REPORTS)/timing_view_$$corner.log 2>&1 || exit 1; \
	done

# checks of the newest layout
$(eval $(call stamp,$(PART)/stamps/checks,$(PART)/layout/$(PART_LAST).odb $(PART_FLOW)/kit.tcl $(PART_FLOW)/image.tcl $(PART_FLOW)/congestion.tcl $(PART_FLOW)/mode_timing.tcl $(PART_SDC),))
PART_CHECK_ENV := $(PART_ENV) CHECK_FROM=$(PART_LAST)

# picture, drawn by OpenROAD from the DEF
image: $(PART_REPORTS)/$(PART_LAST).png
$(PART_REPORTS)/$(PART_LAST).png: $(PART)/stamps/checks
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(CURDIR)/$(PART)/layout/$(PART_LAST).def IMAGE=$(CURDIR)/$@ \
	  openroad -no_splash -exit $(PART_FLOW)/image.tcl > $(PART_REPORTS)/image.log 2>&1

# trial global route, for its overflow
congestion: $(PART_REPORTS)/$(PART_LAST).overflow
$(PART_REPORTS)/$(PART_LAST).overflow: $(PART)/stamps/checks
	$(PART_CHECK_ENV) $(LAYOUT) $(PART_FLOW)/congestion.tcl > $(PART_REPORTS)/congestion.log 2>&1
	@grep -h "GRT-" $(PART_REPORTS)/congestion.log > $@ || true
	@cat $@

# timing of every mode, each in a session of its own
PART_MODES := func shift bist
modes: $(PART_REPORTS)/$(PART_LAST).modes
$(PART_REPORTS)/$(PART_LAST).modes: $(PART)/stamps/checks
	@rm -f $@
	@for mode in $(PART_MODES); do \
	  $(PART_CHECK_ENV) MODE=$$mode MODE_SDC=$(CURDIR)/constraints/cwd_part.$$mode.sdc \
	    $(LAYOUT) $(PART_FLOW)/mode_timing.tcl > $(PART_REPORTS)/$(PART_LAST).$$mode.log 2>&1 || exit 1; \
	  grep "^mode" $(PART_REPORTS)/$(PART_LAST).$$mode.log >> $@; \
	done
	@cat $@

# the last netlist of the flow (routed, after the ECO stage) against the
# RTL, in two proofs: the synthesized netlist against the RTL with the
# synthesis stages as hints, then the routed netlist against the synthesized
# one. scan_en is held at 0, and the stitched scan outputs have no
# counterpart in the RTL.
PART_EQUIV_LAST ?= $(PART)/layout/10_eco.v
equiv-part: $(PART)/layout/10_eco.odb
	REMOVE_PORTS=scan_out $(EQUIVALENCE) cwd_part $(PART)/synth/cwd_part.v $(PART)/synth/stages \
	  $(PART)/equiv $(PART_RTL)
	REMOVE_PORTS=scan_out $(EQUIVALENCE_NETLISTS) cwd_part $(PART)/synth/cwd_part.v $(PART_EQUIV_LAST) \
	  $(PART)/equiv_routed

# checks

flow-part: stitch congestion modes backend

early-part: stitch
	signoff run signoff/cwd_part.toml --early $(PART)/layout/$(PART_LAST).def --out $(BUILD)/signoff/cwd_part.early

# the testbench, coverage and mutants of each level, each in a folder of its
# own so that no other sign-off run is emptied
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 4

function-part:
	signoff run signoff/cwd_part.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/cwd_part.function

function-chip:
	signoff run signoff/cwd_chip.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/cwd_chip.function

# every level from the sources to GDS, the sign-off command at both levels,
# then the project's own checks; each step runs whatever the ones before
# gave, and the target fails if any of them failed. The thread counts are
# pinned, since the layout's result depends on them: a release repeats only
# with the same counts. The partition's sign-off runs beside the chip's
# layout, which needs only the partition's views and GDS.
SIGNOFF_THREADS := 8
SIGNOFF_PART_CORES := 6
SIGNOFF_FULL_CORES := 8
OWN_CHECKS := floorplan-check keepout-check antenna-strict sram-fill-check reset-x bist-start interface-timing chip-steps gate-enable-check scan-shift gate-part gate-chip equiv-part equiv-chip flat-timing \
              current-part current-chip scan-power shift-drop-part shift-drop-chip bist-gate handoff

signoff:
	@status=0; \
	$(MAKE) --no-print-directory backend THREADS=$(SIGNOFF_THREADS) || status=1; \
	mkdir -p $(BUILD)/signoff; \
	signoff run signoff/cwd_part.toml --record -j $(SIGNOFF_PART_CORES) --out $(BUILD)/signoff/cwd_part \
	  > $(BUILD)/signoff/cwd_part.log 2>&1 & part=$$!; \
	$(MAKE) --no-print-directory chip-gds THREADS=$(SIGNOFF_THREADS) || status=1; \
	wait $$part || status=1; \
	cat $(BUILD)/signoff/cwd_part.log; \
	signoff run signoff/cwd_chip.toml --record -j $(SIGNOFF_FULL_CORES) --out $(BUILD)/signoff/cwd_chip || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check THREADS=$(SIGNOFF_THREADS) || { echo "failed: $$check"; status=1; }; \
	done; \
	exit $$status

model-test:
	python3 -m pytest -q model

# the project's own checks, each run on its bad inputs
own-selftest: checks-selftest current-selftest
	python3 -m pytest -q tests

tool-versions:
	@$(TOOL_VERSIONS)

FORCE:

# the chip's stages
-include flow/chip/chip.mk
-include flow/gate.mk
-include flow/flat.mk
-include flow/fill.mk
-include flow/checks.mk
-include flow/interface.mk
-include flow/power.mk

# scan chains of both levels
-include flow/scan.mk

# memory BIST on the final netlists
-include flow/bist.mk

# power by group, unit, bank and SRAM from the sign-off runs' activity
-include flow/breakdown.mk

# the partition's back end starts from the stitched layout
BACKEND_FROM ?= $(PART_LAST)
-include flow/part/backend.mk

# the views that chip integration takes, with their checks
-include flow/handoff.mk
