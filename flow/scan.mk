# scan chains of both levels, stitched by location after placement, and the
# shift simulation through every chain. The Makefile's level variables and
# stamp macro come first.

SCAN := $(BUILD)/scan
SCAN_COMMON := flow/scan_chains.tcl flow/scan_order.py

.PHONY: stitch chip-stitch scan-stitch-selftest scan-shift scan-shift-part scan-shift-chip scan-shift-selftest \
        scan-shift-part-routed scan-shift-part-routed-slow scan-shift-part-routed-fast

stitch: $(PART)/layout/5_stitch.odb
chip-stitch: $(CHIP)/layout/5_stitch.odb

# stitching, each level after its first placement

$(eval $(call stamp,$(PART)/stamps/stitch,$(PART)/layout/4_place.odb $(LAYOUT_COMMON) $(PART_FLOW)/stitch.tcl $(SCAN_COMMON),))
$(PART)/layout/5_stitch.odb: $(PART)/stamps/stitch
	@mkdir -p $(SCAN)/part
	$(PART_ENV) SCAN_SCRATCH=$(CURDIR)/$(SCAN)/part $(LAYOUT) $(PART_FLOW)/stitch.tcl > $(PART_REPORTS)/5_stitch.log 2>&1
	@cat $(PART_REPORTS)/5_stitch.chains

$(PART)/layout/5_stitch.v $(PART_REPORTS)/5_stitch.chains: $(PART)/layout/5_stitch.odb ;

$(eval $(call stamp,$(CHIP)/stamps/stitch,$(CHIP)/layout/4_place.odb $(CHIP_COMMON) $(CHIP_FLOW)/stitch.tcl $(SCAN_COMMON),))
$(CHIP)/layout/5_stitch.odb: $(CHIP)/stamps/stitch
	@mkdir -p $(SCAN)/chip
	$(CHIP_ENV) SCAN_SCRATCH=$(CURDIR)/$(SCAN)/chip $(LAYOUT) $(CHIP_FLOW)/stitch.tcl > $(CHIP_REPORTS)/5_stitch.log 2>&1
	@cat $(CHIP_REPORTS)/5_stitch.chains

$(CHIP)/layout/5_stitch.v $(CHIP_REPORTS)/5_stitch.chains: $(CHIP)/layout/5_stitch.odb ;

# the stage's chain report must fail on the stitched chip with a rising-edge
# flop moved ahead of falling-edge ones, with a flop left out and with an
# inverter in a chain
scan-stitch-selftest: $(CHIP)/layout/5_stitch.odb
	@mkdir -p $(SCAN)/stitch_bad
	RESULTS=$(CURDIR)/$(CHIP)/layout REPORTS=$(CURDIR)/$(SCAN)/stitch_bad \
	  $(LAYOUT) tests/cases/scan_stitch_bad.tcl > $(SCAN)/stitch_bad/run.log 2>&1 || { tail -n 3 $(SCAN)/stitch_bad/run.log; exit 1; }
	@grep "^scan_stitch_bad" $(SCAN)/stitch_bad/run.log

# shift simulation. The netlists are the stitched ones unless the make
# variables name later ones, and the chain lengths come from the stitch
# reports. Each flop's clock-to-output delay comes from SCAN_SDF, so that
# no clock path of zero delay races the data. At the chip SCAN_PART_SDF may
# give the partitions delays of their own.
SCAN_PART_NETLIST ?= $(PART)/layout/5_stitch.v
SCAN_CHIP_NETLIST ?= $(CHIP)/layout/5_stitch.v
SCAN_CHIP_CHAINS ?= $(CHIP_REPORTS)/5_stitch.chains
SCAN_SDF ?= tb/scan_shift.sdf
SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
               $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(SCAN_KIT)/sg13g2_io/verilog/sg13g2_io.v

# a chip chain is the top's segment i and the partition's segment i % 2
scan_part_lengths = $(shell awk '/^segment/ {sub(":", "", $$2); printf "+length%s=%s ", $$2, $$3}' $(PART_REPORTS)/5_stitch.chains)
scan_chip_lengths = $(shell awk 'FNR == NR && /^segment/ {sub(":", "", $$2); part[$$2] = $$3; next} \
  /^segment/ {sub(":", "", $$2); printf "+length%s=%d ", $$2, $$3 + part[$$2 % 2]}' \
  $(PART_REPORTS)/5_stitch.chains $(SCAN_CHIP_CHAINS))

# $(1) netlists, $(2) output folder, $(3) chain lengths, $(4) delay file, $(5) extra options
define scan_shift_run
	@mkdir -p $(2)
	@{ echo -DFUNCTIONAL; for option in $(5); do echo $$option; done; \
	   for file in $(abspath $(1) $(SCAN_MODELS) tb/scan_shift_tb.sv); do echo $$file; done; } > $(2)/files.f
	cd $(2) && start=$$(date +%s); taskset -c 0-$$(($(THREADS) - 1)) \
	  $(SIMULATE) -f files.f --top scan_shift_tb +sdf=$(abspath $(4)) $(3) > shift.log 2>&1; \
	  echo $$? > status; echo "$$(($$(date +%s) - start)) s" > time.txt; \
	  grep -E "^chain|^PASS|^FAIL" shift.log; echo "run time `cat time.txt`"
endef

scan-shift: scan-shift-part scan-shift-chip

scan-shift-part: $(SCAN_PART_NETLIST) $(PART_REPORTS)/5_stitch.chains
	$(call scan_shift_run,$(SCAN_PART_NETLIST),$(SCAN)/shift_part,$(call scan_part_lengths),$(SCAN_SDF),)
	@test "$$(cat $(SCAN)/shift_part/status)" = 0 && test "$$(tail -n 1 $(SCAN)/shift_part/shift.log)" = PASS

# the routed partition's hand-off netlist at the slow and fast corners, with
# the delays of its extracted wires and the cells' timing checks
SCAN_ROUTED := $(PART)/handoff

scan-shift-part-routed: scan-shift-part-routed-slow scan-shift-part-routed-fast

scan-shift-part-routed-slow scan-shift-part-routed-fast: scan-shift-part-routed-%: $(SCAN_ROUTED)/cwd_part.lef $(PART_REPORTS)/5_stitch.chains
	@mkdir -p $(SCAN)/routed_$*
	$(PART_ENV) CORNER=$* SHIFT_SDC=$(CURDIR)/constraints/cwd_part.shift.sdc SPEF=$(CURDIR)/$(SCAN_ROUTED)/cwd_part_$*.spef \
	  SDF=$(CURDIR)/$(SCAN)/routed_$*/cwd_part.sdf $(LAYOUT) $(PART_FLOW)/scan_sdf.tcl > $(SCAN)/routed_$*/sdf.log 2>&1
	$(call scan_shift_run,$(SCAN_ROUTED)/cwd_part.v,$(SCAN)/routed_$*,$(call scan_part_lengths),$(SCAN)/routed_$*/cwd_part.sdf,)
	@test "$$(cat $(SCAN)/routed_$*/status)" = 0 && test "$$(tail -n 1 $(SCAN)/routed_$*/shift.log)" = PASS

# the chip with its four partitions, through the shared pins
scan-shift-chip: $(SCAN_CHIP_NETLIST) $(SCAN_PART_NETLIST) $(PART_REPORTS)/5_stitch.chains $(SCAN_CHIP_CHAINS)
	$(call scan_shift_run,$(SCAN_CHIP_NETLIST) $(SCAN_PART_NETLIST),$(SCAN)/shift_chip,$(call scan_chip_lengths) $(if $(SCAN_PART_SDF),+part_sdf=$(abspath $(SCAN_PART_SDF))),$(SCAN_SDF),-DSCAN_CHIP)
	@test "$$(cat $(SCAN)/shift_chip/status)" = 0 && test "$$(tail -n 1 $(SCAN)/shift_chip/shift.log)" = PASS

# a copy of the partition netlist with one flop cut out of chain 1 must fail
# on that chain alone
scan-shift-selftest: $(SCAN_PART_NETLIST) $(PART_REPORTS)/5_stitch.chains
	@mkdir -p $(SCAN)/shift_bad
	python3 tests/cases/scan_chain_skip.py $(SCAN_PART_NETLIST) $(SCAN)/shift_bad/cwd_part.v --chain 1
	$(call scan_shift_run,$(SCAN)/shift_bad/cwd_part.v,$(SCAN)/shift_bad,$(call scan_part_lengths),$(SCAN_SDF),)
	@test "$$(cat $(SCAN)/shift_bad/status)" != 0 && test "$$(tail -n 1 $(SCAN)/shift_bad/shift.log)" = FAIL
	@grep -q "^chain 0: .* 0 errors" $(SCAN)/shift_bad/shift.log && ! grep -q "^chain 1: .* 0 errors" $(SCAN)/shift_bad/shift.log
	@echo "scan-shift-selftest: the simulation failed on chain 1 alone, as it must"
