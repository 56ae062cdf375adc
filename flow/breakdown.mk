BREAKDOWN := $(BUILD)/checks/power_breakdown
BREAKDOWN_PART_RUN ?= $(BUILD)/signoff/cwd_part
BREAKDOWN_CHIP_RUN ?= $(BUILD)/signoff/cwd_chip
BREAKDOWN_PART_LIB ?= $(BUILD)/cwd_part/handoff/cwd_part_typ.lib
BREAKDOWN_TIMER := openroad -no_splash -no_init -threads 4 -exit

BREAKDOWN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BREAKDOWN_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
BREAKDOWN_PAD_LIB := $(BREAKDOWN_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
BREAKDOWN_SRAM_LIBS := $(foreach sram,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,\
                         $(BREAKDOWN_KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

.PHONY: power-breakdown

# one timer session for each level, then two for the partition with the
# bench's random inputs held still
define breakdown_dump
	BREAKDOWN_RUN=$(1) BREAKDOWN_SDC=constraints/$(2).func.sdc BREAKDOWN_OUT=$(BREAKDOWN)/$(3) \
	  BREAKDOWN_LIBS="$(4)" BREAKDOWN_MACRO_LIBS="$(5)" $(6) \
	  $(BREAKDOWN_TIMER) flow/power_breakdown.tcl > $(BREAKDOWN)/$(3).log 2>&1 || { tail -n 5 $(BREAKDOWN)/$(3).log; exit 1; }
	test -s $(BREAKDOWN)/$(3)/cells.tsv || { echo "power breakdown: no cells in $(BREAKDOWN)/$(3).log"; exit 1; }
endef

power-breakdown:
	@for file in $(BREAKDOWN_PART_RUN)/layout/final.odb $(BREAKDOWN_PART_RUN)/parasitics/typ_1p20V_25C.spef \
	             $(BREAKDOWN_PART_RUN)/activity/activity.tcl $(BREAKDOWN_PART_RUN)/report.json \
	             $(BREAKDOWN_CHIP_RUN)/layout/final.odb $(BREAKDOWN_CHIP_RUN)/parasitics/typ_1p20V_25C.spef \
	             $(BREAKDOWN_CHIP_RUN)/activity/activity.tcl $(BREAKDOWN_CHIP_RUN)/report.json \
	             $(BREAKDOWN_PART_LIB) $(BREAKDOWN_CELL_LIB) $(BREAKDOWN_PAD_LIB) $(BREAKDOWN_SRAM_LIBS); do \
	  test -s $$file || { echo "power breakdown: missing $$file"; exit 1; }; \
	done
	@rm -rf $(BREAKDOWN) && mkdir -p $(BREAKDOWN)
	$(call breakdown_dump,$(BREAKDOWN_PART_RUN),cwd_part,cwd_part,$(BREAKDOWN_CELL_LIB),$(BREAKDOWN_SRAM_LIBS),)
	$(call breakdown_dump,$(BREAKDOWN_CHIP_RUN),cwd_chip,cwd_chip,$(BREAKDOWN_CELL_LIB) $(BREAKDOWN_PAD_LIB),$(BREAKDOWN_SRAM_LIBS) $(BREAKDOWN_PART_LIB),)
	python3 flow/power_breakdown.py quiet --part $(BREAKDOWN)/cwd_part \
	  --first $(BREAKDOWN)/quiet_first.txt --second $(BREAKDOWN)/quiet_second.txt
	$(call breakdown_dump,$(BREAKDOWN_PART_RUN),cwd_part,cwd_part_first,$(BREAKDOWN_CELL_LIB),$(BREAKDOWN_SRAM_LIBS),BREAKDOWN_QUIET=$(BREAKDOWN)/quiet_first.txt)
	$(call breakdown_dump,$(BREAKDOWN_PART_RUN),cwd_part,cwd_part_second,$(BREAKDOWN_CELL_LIB),$(BREAKDOWN_SRAM_LIBS),BREAKDOWN_QUIET=$(BREAKDOWN)/quiet_second.txt)
	python3 flow/power_breakdown.py report --part $(BREAKDOWN)/cwd_part --chip $(BREAKDOWN)/cwd_chip \
	  --part-quiet-first $(BREAKDOWN)/cwd_part_first --part-quiet-second $(BREAKDOWN)/cwd_part_second \
	  --part-report $(BREAKDOWN_PART_RUN)/report.json --chip-report $(BREAKDOWN_CHIP_RUN)/report.json \
	  --sram-lib $(BREAKDOWN_SRAM_LIBS) --out $(BREAKDOWN) > $(BREAKDOWN)/report.log
	@echo "power breakdown: $(BREAKDOWN)/breakdown.txt and $(BREAKDOWN)/banks.tsv"
