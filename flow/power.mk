POWER := $(BUILD)/power

.PHONY: current-part current-chip current-selftest scan-power scan-power-part scan-power-chip

# current density at 1.25 times the sign-off workload, from a sign-off run's
# current files and layout
CURRENT_PART_RUN ?= $(BUILD)/signoff/cwd_part
CURRENT_CHIP_RUN ?= $(BUILD)/signoff/cwd_chip
CURRENT_SCALE ?= 1.25

current-part: CURRENT_RUN = $(CURRENT_PART_RUN)
current-part: CURRENT_LEVEL = cwd_part
current-chip: CURRENT_RUN = $(CURRENT_CHIP_RUN)
current-chip: CURRENT_LEVEL = cwd_chip

current-part current-chip:
	@mkdir -p $(POWER)
	python3 flow/check_current.py --run $(CURRENT_RUN) --config signoff/$(CURRENT_LEVEL).toml \
	  --scale $(CURRENT_SCALE) > $(POWER)/$@.txt; status=$$?; cat $(POWER)/$@.txt; exit $$status

current-selftest:
	python3 -m pytest -q tests/test_check_current.py

# scan shift power at the typical corner, from a sign-off run's layout and
# parasitics, with every flop and input toggling at SCAN_TOGGLE a shift cycle
SCAN_TOGGLE ?= 0.5
SCAN_PART_RUN ?= $(CURRENT_PART_RUN)
SCAN_CHIP_RUN ?= $(CURRENT_CHIP_RUN)

KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SCAN_LEFS := $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(SCAN_SRAMS:%=$(KIT_REF)/sg13g2_sram/lef/%.lef)
SCAN_LIBS := $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SCAN_SRAMS:%=$(KIT_REF)/sg13g2_sram/lib/%_typ_1p20V_25C.lib)

scan-power-part: SCAN_RUN = $(SCAN_PART_RUN)
scan-power-part: SCAN_LEVEL = cwd_part
scan-power-part: SCAN_LEVEL_LEFS = $(SCAN_LEFS)
scan-power-part: SCAN_LEVEL_LIBS = $(SCAN_LIBS)

# the partitions count here at their Liberty power, which is none
scan-power-chip: SCAN_RUN = $(SCAN_CHIP_RUN)
scan-power-chip: SCAN_LEVEL = cwd_chip
scan-power-chip: SCAN_LEVEL_LEFS = $(SCAN_LEFS) $(KIT_LEF)/sg13g2_io.lef $(KIT_LEF)/bondpad_70x70.lef \
                                   $(BUILD)/cwd_part/handoff/cwd_part.lef
scan-power-chip: SCAN_LEVEL_LIBS = $(SCAN_LIBS) $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                                   $(BUILD)/cwd_part/handoff/cwd_part_typ.lib

scan-power-part scan-power-chip:
	@mkdir -p $(POWER)
	SCAN_POWER_LEFS="$(SCAN_LEVEL_LEFS)" SCAN_POWER_LIBS="$(SCAN_LEVEL_LIBS)" \
	  SCAN_POWER_DEF=$(SCAN_RUN)/layout/final.def SCAN_POWER_SPEF=$(SCAN_RUN)/parasitics/typ_1p20V_25C.spef \
	  SCAN_POWER_SDC=constraints/$(SCAN_LEVEL).shift.sdc SCAN_TOGGLE=$(SCAN_TOGGLE) \
	  $(LAYOUT) flow/scan_power.tcl > $(POWER)/$@.log 2>&1
	@grep -A 11 '^scan power:' $(POWER)/$@.log
	@python3 -c 'import json, sys; print("functional power_mw", json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(SCAN_RUN)/report.json || echo "functional power_mw: $(SCAN_RUN)/report.json missing"

scan-power: scan-power-part scan-power-chip

# Static drop and current density in scan shift at 1.25 times its power,
# from the flow's routed databases with their own extraction. The partition
# is fed over its supply pins; the chip at the grid stage's feed points, with
# each partition drawing the partition run's shift power.
SHIFT := $(POWER)/shift
SHIFT_SCALE ?= 1.25
SHIFT_PART_LAYOUT ?= $(PART)/layout
SHIFT_CHIP_LAYOUT ?= $(CHIP)/layout
SHIFT_CHIP_STAGE ?= 10_eco
SHIFT_PART_LIMITS ?= signoff/cwd_part.limits.toml
SHIFT_CHIP_LIMITS ?= signoff/cwd_chip.limits.toml
SHIFT_PART_SUMMARY ?= $(SHIFT)/cwd_part/summary.txt

.PHONY: shift-analysis-part shift-drop-part shift-drop-chip shift-drop shift-drop-selftest

shift-analysis-part:
	@mkdir -p $(SHIFT)/cwd_part
	LEVEL=cwd_part SHIFT_DB=$(SHIFT_PART_LAYOUT)/10_eco.odb SHIFT_OUT=$(SHIFT)/cwd_part \
	  SHIFT_SDC=constraints/cwd_part.shift.sdc SHIFT_TOGGLE=$(SCAN_TOGGLE) \
	  $(LAYOUT) flow/shift_drop.tcl > $(SHIFT)/cwd_part/run.log 2>&1 || { tail -n 3 $(SHIFT)/cwd_part/run.log; exit 1; }

# both checks run, so that a miss in one does not hide the other
define shift_checks
	@status=0; \
	python3 flow/check_shift_drop.py --summary $(SHIFT)/$(1)/summary.txt --limits $(2) --tech-lef $(KIT_LEF)/sg13g2_tech.lef \
	  --scale $(SHIFT_SCALE) \
	  > $(SHIFT)/$(1)/drop.txt || status=1; cat $(SHIFT)/$(1)/drop.txt; \
	python3 flow/check_current.py --run $(SHIFT)/$(1) --config signoff/$(1).toml --def $(3).def --loads table \
	  --scale $(SHIFT_SCALE) $(4) > $(SHIFT)/$(1)/current.txt || status=1; \
	sed -n '/^per layer/,/^$$/p' $(SHIFT)/$(1)/current.txt; tail -n 2 $(SHIFT)/$(1)/current.txt; exit $$status
endef

shift-drop-part: shift-analysis-part
	$(call shift_checks,cwd_part,$(SHIFT_PART_LIMITS),$(SHIFT_PART_LAYOUT)/10_eco,)

shift-drop-chip: shift-analysis-part
	@mkdir -p $(SHIFT)/cwd_chip
	LEVEL=cwd_chip SHIFT_DB=$(SHIFT_CHIP_LAYOUT)/$(SHIFT_CHIP_STAGE).odb SHIFT_OUT=$(SHIFT)/cwd_chip \
	  SHIFT_SDC=constraints/cwd_chip.shift.sdc SHIFT_TOGGLE=$(SCAN_TOGGLE) \
	  SHIFT_PART_SUMMARY=$(SHIFT_PART_SUMMARY) SHIFT_SOURCES=$(SHIFT_CHIP_LAYOUT) PART_LEF=$(abspath $(CHIP_PART_LEF)) \
	  $(LAYOUT) flow/shift_drop.tcl > $(SHIFT)/cwd_chip/run.log 2>&1 || { tail -n 3 $(SHIFT)/cwd_chip/run.log; exit 1; }
	$(call shift_checks,cwd_chip,$(SHIFT_CHIP_LIMITS),$(SHIFT_CHIP_LAYOUT)/$(SHIFT_CHIP_STAGE),--sources $(SHIFT_CHIP_LAYOUT) --macro-lef cwd_part=$(CHIP_PART_LEF))

shift-drop: shift-drop-part shift-drop-chip

# Both levels must fail with a drop limit below their figures, and the chip's
# session must stop on a partition summary that gives no power. The runs read
# the flow's databases, so this waits for both layouts.
SHIFT_BAD := $(POWER)/shift_bad
SHIFT_TIGHT := tests/cases/shift_drop_tight.limits.toml

shift-drop-selftest:
	@rm -rf $(SHIFT_BAD) && mkdir -p $(SHIFT_BAD)
	@for level in part chip; do \
	  if $(MAKE) --no-print-directory shift-drop-$$level SHIFT=$(SHIFT_BAD)/tight SHIFT_PART_LIMITS=$(SHIFT_TIGHT) \
	       SHIFT_CHIP_LIMITS=$(SHIFT_TIGHT) > $(SHIFT_BAD)/tight_$$level.log 2>&1; then \
	    echo "shift-drop-selftest: cwd_$$level passed a limit below its figure"; exit 1; fi; \
	  grep "^FAIL VDD drops" $(SHIFT_BAD)/tight/cwd_$$level/drop.txt || exit 1; \
	done
	@if $(MAKE) --no-print-directory shift-drop-chip SHIFT=$(SHIFT_BAD)/no_power \
	     SHIFT_PART_SUMMARY=$(CURDIR)/tests/cases/shift_drop_no_power.txt > $(SHIFT_BAD)/no_power.log 2>&1; then \
	  echo "shift-drop-selftest: the chip ran without the partitions' power"; exit 1; fi
	@grep -h "shift drop: no partition power" $(SHIFT_BAD)/no_power/cwd_chip/run.log
	@echo "shift-drop-selftest: every bad input failed, as it must"
