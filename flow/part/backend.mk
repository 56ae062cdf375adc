# included after the Makefile's partition variables and its stamp macro

BACKEND_FROM ?= 4_place
BACKEND_MODES := func shift bist
BACKEND_ENV = $(PART_ENV) LAYOUT_HOOKS=$(CURDIR)/$(LAYOUT_HOOKS)
BACKEND_COMMON := $(PART_FLOW)/corners.tcl $(PART_FLOW)/report.tcl $(PART_FLOW)/routed.tcl $(PART_SDC) $(LAYOUT_HOOKS)
ROUTED_VIEWS := $(PART)/handoff

.PHONY: cts groute route final eco gds routed-views routed-image backend backend-modes

cts: $(PART)/layout/6_cts.odb
groute: $(PART)/layout/7_groute.odb
route: $(PART)/layout/8_route.odb
final: $(PART)/layout/9_final.odb
eco: $(PART)/layout/10_eco.odb
gds: $(PART)/layout/final.gds
routed-views: $(ROUTED_VIEWS)/cwd_part.lef
backend: gds routed-views backend-modes

$(eval $(call stamp,$(PART)/stamps/cts,$(PART)/layout/$(BACKEND_FROM).odb $(BACKEND_COMMON) $(PART_FLOW)/cts.tcl,$(BACKEND_FROM)))
$(PART)/layout/6_cts.odb: $(PART)/stamps/cts
	$(BACKEND_ENV) BACKEND_FROM=$(BACKEND_FROM) $(LAYOUT) $(PART_FLOW)/cts.tcl > $(PART_REPORTS)/6_cts.log 2>&1
	@cat $(PART_REPORTS)/6_cts.summary

$(eval $(call stamp,$(PART)/stamps/groute,$(PART)/layout/6_cts.odb $(BACKEND_COMMON) $(PART_FLOW)/groute.tcl,))
$(PART)/layout/7_groute.odb: $(PART)/stamps/groute
	$(BACKEND_ENV) $(LAYOUT) $(PART_FLOW)/groute.tcl > $(PART_REPORTS)/7_groute.log 2>&1
	@grep -h "GRT-" $(PART_REPORTS)/7_groute.log | grep -v GRT-0012 | tail -n 3; cat $(PART_REPORTS)/7_groute.summary

$(eval $(call stamp,$(PART)/stamps/route,$(PART)/layout/7_groute.odb $(BACKEND_COMMON) $(PART_FLOW)/route.tcl,))
$(PART)/layout/8_route.odb: $(PART)/stamps/route
	$(BACKEND_ENV) $(LAYOUT) $(PART_FLOW)/route.tcl > $(PART_REPORTS)/8_route.log 2>&1
	@grep -h "Number of violations" $(PART_REPORTS)/8_route.log | tail -n 1; cat $(PART_REPORTS)/8_route.summary

$(eval $(call stamp,$(PART)/stamps/final,$(PART)/layout/8_route.odb $(BACKEND_COMMON) $(PART_FLOW)/finish.tcl,))
$(PART)/layout/9_final.odb: $(PART)/stamps/final
	$(BACKEND_ENV) $(LAYOUT) $(PART_FLOW)/finish.tcl > $(PART_REPORTS)/9_final.log 2>&1
	@cat $(PART_REPORTS)/9_final.summary

# ECO on the finished layout, with sign-off's parasitics where ECO_PARASITICS
# names the folder of a sign-off run's parasitics
ECO_PARASITICS ?=
$(eval $(call stamp,$(PART)/stamps/eco,$(PART)/layout/9_final.odb $(BACKEND_COMMON) $(PART_FLOW)/eco.tcl $(wildcard $(ECO_PARASITICS)/*.spef),$(ECO_PARASITICS)))
$(PART)/layout/10_eco.odb: $(PART)/stamps/eco
	$(BACKEND_ENV) ECO_PARASITICS=$(ECO_PARASITICS) $(LAYOUT) $(PART_FLOW)/eco.tcl > $(PART_REPORTS)/10_eco.log 2>&1
	@grep -h "^eco:" $(PART_REPORTS)/10_eco.log; cat $(PART_REPORTS)/10_eco.summary

# the layout that sign-off reads
$(PART)/layout/final.def: $(PART)/layout/10_eco.odb
	cp $(PART)/layout/10_eco.def $@

$(PART)/layout/final.gds: $(PART)/layout/final.def $(PART_FLOW)/gds.py
	$(PYTHON_EXE) $(PART_FLOW)/gds.py $< $@ > $(PART_REPORTS)/gds.log 2>&1
	@tail -n 1 $(PART_REPORTS)/gds.log

# picture of the routed partition, drawn by OpenROAD from the final DEF
ROUTED_IMAGE_DEF ?= $(PART)/layout/final.def
routed-image: $(PART_REPORTS)/routed.png
$(PART_REPORTS)/routed.png: $(ROUTED_IMAGE_DEF) $(PART_FLOW)/routed_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $(ROUTED_IMAGE_DEF)) IMAGE=$(abspath $@) \
	  openroad -threads $(THREADS) -no_splash -exit $(PART_FLOW)/routed_image.tcl > $(PART_REPORTS)/routed_image.log 2>&1

# timing of each stage in every mode, each mode in a session of its own
define stage_modes
$(PART_REPORTS)/$(1).modes: $(PART)/layout/$(1).odb $(PART_FLOW)/stage_timing.tcl $(BACKEND_COMMON)
	@rm -f $$@.new
	@for mode in $(BACKEND_MODES); do \
	  $(BACKEND_ENV) STAGE=$(1) WIRES=$(2) MODE=$$$$mode MODE_SDC=$(CURDIR)/constraints/cwd_part.$$$$mode.sdc \
	    $(LAYOUT) $(PART_FLOW)/stage_timing.tcl > $(PART_REPORTS)/$(1).$$$$mode.log 2>&1 || exit 1; \
	  grep "^mode" $(PART_REPORTS)/$(1).$$$$mode.log >> $$@.new || exit 1; \
	done
	@mv $$@.new $$@; echo $(1); cat $$@
endef
$(eval $(call stage_modes,6_cts,placed))
$(eval $(call stage_modes,7_groute,global))
$(eval $(call stage_modes,8_route,routed))
$(eval $(call stage_modes,9_final,routed))
$(eval $(call stage_modes,10_eco,routed))

backend-modes: $(foreach stage,6_cts 7_groute 8_route 9_final 10_eco,$(PART_REPORTS)/$(stage).modes)

# views of the routed partition for the chip, one session a corner; the
# timing views take no driving cell, since the chip's drivers replace it
$(eval $(call stamp,$(PART)/stamps/handoff,$(PART)/layout/10_eco.odb $(PART_FLOW)/kit.tcl $(PART_FLOW)/routed.tcl $(PART_FLOW)/views_routed.tcl constraints/cwd_part.func.sdc,$(VIEW_CORNERS)))
$(ROUTED_VIEWS)/cwd_part.lef: $(PART)/stamps/handoff $(PART)/layout/final.gds
	@mkdir -p $(@D)
	grep -v set_driving_cell constraints/cwd_part.func.sdc > $(@D)/cwd_part.sdc
	@for corner in $(VIEW_CORNERS); do \
	  $(PART_ENV) CORNER=$$corner HANDOFF=$(CURDIR)/$(@D) VIEW_SDC=$(CURDIR)/$(@D)/cwd_part.sdc \
	    $(LAYOUT) $(PART_FLOW)/views_routed.tcl > $(PART_REPORTS)/handoff_$$corner.log 2>&1 || exit 1; \
	done
	cp $(PART)/layout/final.gds $(@D)/cwd_part.gds
