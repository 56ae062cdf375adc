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
