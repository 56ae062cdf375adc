CHECKS := $(BUILD)/checks

.PHONY: floorplan-check floorplan-check-part floorplan-check-chip floorplan-check-selftest \
        keepout-check keepout-check-selftest antenna-strict antenna-strict-selftest sram-fill-check sram-fill-check-selftest reset-x reset-x-selftest bench-bist-selftest \
        bist-start bist-start-selftest chip-steps held-check held-check-selftest gate-enable-check gate-enable-check-selftest area-split area-split-selftest checks-selftest

# floorplan and scan targets of the placed levels. FLOORPLAN_STAGE names the
# last stage that has run, and items of later stages are listed as not checked.
FLOORPLAN_STAGE ?= stitch

# both levels run, so that a miss in one does not hide the other
floorplan-check:
	@mkdir -p $(CHECKS)
	@status=0; for level in part chip; do \
	  python3 flow/check_floorplan.py --level $$level --stage $(FLOORPLAN_STAGE) --build $(BUILD) \
	    > $(CHECKS)/floorplan_$$level.txt || status=1; cat $(CHECKS)/floorplan_$$level.txt; \
	done; exit $$status

floorplan-check-part floorplan-check-chip: floorplan-check-%:
	@mkdir -p $(CHECKS)
	python3 flow/check_floorplan.py --level $* --stage $(FLOORPLAN_STAGE) --build $(BUILD) \
	  > $(CHECKS)/floorplan_$*.txt; status=$$?; cat $(CHECKS)/floorplan_$*.txt; exit $$status

floorplan-check-selftest:
	python3 -m pytest -q tests/test_check_floorplan.py

# every shape and cell of the final chip GDS against the keep-out, which is
# taken from the DEF's rows and held against the floorplan's outline
KEEPOUT_GDS ?= $(BUILD)/cwd_chip/layout/final.gds
KEEPOUT_DEF ?= $(dir $(KEEPOUT_GDS))final.def
KEEPOUT_OUTLINE ?= $(dir $(KEEPOUT_DEF))floorplan_outline.tcl
KEEPOUT_REPORT ?= $(CHECKS)/keepout.txt

keepout-check:
	@mkdir -p $(dir $(KEEPOUT_REPORT))
	$(PYTHON_EXE) flow/check_keepout.py --gds $(KEEPOUT_GDS) --def $(KEEPOUT_DEF) --outline $(KEEPOUT_OUTLINE) \
	  > $(KEEPOUT_REPORT); status=$$?; cat $(KEEPOUT_REPORT); exit $$status

# the target itself on the small chip of tests/cases, then with a Metal3 wire
# drawn inside its keep-out, which must fail
KEEPOUT_CASE := KEEPOUT_DEF=tests/cases/keepout_chip.def KEEPOUT_OUTLINE=tests/cases/keepout_outline.tcl

keepout-check-selftest:
	$(MAKE) --no-print-directory keepout-check $(KEEPOUT_CASE) KEEPOUT_GDS=tests/cases/keepout_good.gds \
	  KEEPOUT_REPORT=$(CHECKS)/keepout_selftest/good.txt > /dev/null
	@if $(MAKE) --no-print-directory keepout-check $(KEEPOUT_CASE) KEEPOUT_GDS=tests/cases/keepout_metal3.gds \
	     KEEPOUT_REPORT=$(CHECKS)/keepout_selftest/metal3.txt > /dev/null 2>&1; then \
	  echo "keepout-check-selftest: a Metal3 wire in the keep-out passed"; exit 1; fi
	grep "^  Metal3 30/0 shape" $(CHECKS)/keepout_selftest/metal3.txt
	python3 -m pytest -q tests/test_check_keepout.py
	@echo "keepout-check-selftest: the Metal3 wire in the keep-out failed, as it must"

# antenna ratios of the final chip GDS, partitions included, with the kit's
# deck made strict: only a diode protects a net
ANTENNA_GDS ?= $(BUILD)/cwd_chip/layout/final.gds
ANTENNA_OUT ?= $(CHECKS)/antenna_strict

antenna-strict:
	@mkdir -p $(ANTENNA_OUT)
	$(PYTHON_EXE) flow/check_antenna_strict.py --gds $(ANTENNA_GDS) --top cwd_chip --out $(ANTENNA_OUT) \
	  --threads $(THREADS) > $(ANTENNA_OUT)/report.txt; status=$$?; cat $(ANTENNA_OUT)/report.txt; exit $$status

antenna-strict-selftest:
	python3 -m pytest -q tests/test_check_antenna_strict.py

# fill of the final chip GDS inside the outlines of the SRAMs, the top's
# three and the twelve within the partitions
SRAM_FILL_GDS ?= $(BUILD)/cwd_chip/layout/final.gds
SRAM_FILL_REPORT ?= $(CHECKS)/sram_fill.txt

sram-fill-check:
	@mkdir -p $(dir $(SRAM_FILL_REPORT))
	$(PYTHON_EXE) flow/check_fill_srams.py --gds $(SRAM_FILL_GDS) > $(SRAM_FILL_REPORT); status=$$?; \
	  cat $(SRAM_FILL_REPORT); exit $$status

# the target on the small chip of tests/cases, then with a Metal3 fill box in
# the outline of a partition's SRAM, which must fail
sram-fill-check-selftest:
	$(MAKE) --no-print-directory sram-fill-check SRAM_FILL_GDS=tests/cases/sram_fill_good.gds \
	  SRAM_FILL_REPORT=$(CHECKS)/sram_fill_selftest/good.txt > /dev/null
	@if $(MAKE) --no-print-directory sram-fill-check SRAM_FILL_GDS=tests/cases/sram_fill_metal3.gds \
	     SRAM_FILL_REPORT=$(CHECKS)/sram_fill_selftest/metal3.txt > /dev/null 2>&1; then \
	  echo "sram-fill-check-selftest: a Metal3 fill box in an SRAM passed"; exit 1; fi
	grep "^FAIL Metal3 fill inside" $(CHECKS)/sram_fill_selftest/metal3.txt
	python3 -m pytest -q tests/test_check_fill_srams.py
	@echo "sram-fill-check-selftest: the Metal3 fill box in the SRAM failed, as it must"

# four-state reset of the whole chip. RESET_X_FILES is the design under
# test, the RTL by default; for a netlist give the netlist and the kit's
# cell models instead.
RESET_X := $(CHECKS)/reset_x
RESET_X_RTL := rtl/cwd_pkg.sv $(filter-out rtl/cwd_pkg.sv,$(wildcard rtl/*.sv))
RESET_X_FILES ?= $(RESET_X_RTL) tb/unit/top_cells.sv
RESET_X_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_X_MODELS := $(RESET_X_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(RESET_X_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(RESET_X_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                  $(RESET_X_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                  $(RESET_X_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                  $(RESET_X_KIT)/sg13g2_io/verilog/sg13g2_io.v

# SIMULATE sets no thread count, so the run is held to THREADS cores
define reset_x_run
	@mkdir -p $(dir $(2))
	@{ echo -DFUNCTIONAL; for file in $(1) $(RESET_X_MODELS) tb/reset_x_tb.sv; do echo $$file; done; } > $(2).f
	taskset -c 0-$$(($(THREADS) - 1)) $(SIMULATE) -f $(2).f --top reset_x_tb > $(2).log 2>&1; \
	  echo $$? > $(2).status; tail -n 12 $(2).log
endef

reset-x:
	$(call reset_x_run,$(RESET_X_FILES),$(RESET_X)/design)
	@test "$$(cat $(RESET_X)/design.status)" = 0 && test "$$(tail -n 1 $(RESET_X)/design.log)" = PASS

# the same bench on a copy of the RTL whose output framer lost the reset of
# its beat counter must end in FAIL
RESET_X_BAD_PATCH := tests/cases/reset_x_beat_no_reset.patch

reset-x-selftest:
	@rm -rf $(RESET_X)/bad && mkdir -p $(RESET_X)/bad
	cp -r rtl $(RESET_X)/bad/rtl
	patch -p1 -d $(RESET_X)/bad < $(RESET_X_BAD_PATCH)
	$(call reset_x_run,$(patsubst rtl/%,$(RESET_X)/bad/rtl/%,$(RESET_X_RTL)) tb/unit/top_cells.sv,$(RESET_X)/bad/design)
	@test "$$(cat $(RESET_X)/bad/design.status)" != 0 && test "$$(tail -n 1 $(RESET_X)/bad/design.log)" = FAIL
	@echo "reset-x-selftest: the bench failed on the unreset beat counter, as it must"

# the chip testbench's bist run on a copy of the RTL whose partitions take two
# cycles for every march access, so that their march is as long as the top's
BENCH_BIST := $(CHECKS)/bench_bist
BENCH_BIST_PATCH := tests/cases/chip_tb_part_march_slow.patch

bench-bist-selftest:
	@rm -rf $(BENCH_BIST) && mkdir -p $(BENCH_BIST)
	cp -r rtl $(BENCH_BIST)/rtl
	patch -p1 -d $(BENCH_BIST) < $(BENCH_BIST_PATCH)
	@{ echo -DFUNCTIONAL; echo $(BENCH_BIST)/rtl/cwd_pkg.sv; ls $(BENCH_BIST)/rtl/*.sv | grep -v cwd_pkg.sv; \
	  for file in tb/unit/top_cells.sv $(RESET_X_MODELS) tb/cwd_chip_tb.sv; do echo $$file; done; } > $(BENCH_BIST)/bench.f
	taskset -c 0-$$(($(THREADS) - 1)) $(SIMULATE) -f $(BENCH_BIST)/bench.f --top cwd_chip_tb +test=bist \
	  > $(BENCH_BIST)/bench.log 2>&1; echo $$? > $(BENCH_BIST)/bench.status; tail -n 4 $(BENCH_BIST)/bench.log
	@test "$$(cat $(BENCH_BIST)/bench.status)" != 0 && grep -q "^BENCH FAIL" $(BENCH_BIST)/bench.log && \
	  grep -q "BIST_CTRL read 10256 cycles after the start gave 001, expected 010" $(BENCH_BIST)/bench.log
	@echo "bench-bist-selftest: the bist run failed on the partitions' slow march, as it must"

# the distributor, the chip's BIST start and four partitions behind a model
# of the link FIFO, with a start write in each cycle around a frame decision;
# every frame that the distributor drops or holds is checked against the
# partitions' close. The reset trials assert rst_n or link_rst_n in each
# cycle of the start's hold and write a start in the first cycle after
# each reset ends. The quiet trials stop the link 0 to 3 frames into a
# schedule, write a start, and resume the link in each cycle around the
# close inside the schedule
BIST_START := $(CHECKS)/bist_start
BIST_START_FILES := $(PART_RTL) rtl/cwd_distrib.sv rtl/cwd_bist_start.sv
BIST_START_BENCH := tests/cases/bist_start_tb.sv

define bist_start_run
	@mkdir -p $(dir $(2))
	@{ echo -DFUNCTIONAL; for file in $(RESET_X_MODELS) tb/unit/sg13g2_slgcp_1.v $(1) $(BIST_START_BENCH); do echo $$file; done; } > $(2).f
	taskset -c 0-$$(($(THREADS) - 1)) $(SIMULATE) -f $(2).f --top bist_start_tb > $(2).log 2>&1; \
	  echo $$? > $(2).status; grep -E "trials: |^ERROR|error: " $(2).log; tail -n 1 $(2).log
endef

bist-start:
	$(call bist_start_run,$(BIST_START_FILES),$(BIST_START)/design)
	@test "$$(cat $(BIST_START)/design.status)" = 0 && test "$$(tail -n 1 $(BIST_START)/design.log)" = PASS

# the same bench on four copies of the RTL: one whose start neither waits
# out a decision nor holds frames must part the partitions, release 1.2's
# start, which hides the head through S+3 only, must lose the frame decided
# two cycles before the start, a start whose hold chain runs on through
# rst_n must pass the trials without a reset and break the hold after one,
# and partitions that close only at a schedule boundary must not march
# when the link stops inside a schedule
bist-start-selftest:
	@rm -rf $(BIST_START)/bad && mkdir -p $(BIST_START)/bad
	cp -r rtl $(BIST_START)/bad/rtl
	patch -p1 -d $(BIST_START)/bad < tests/cases/bist_start_no_hold.patch
	$(call bist_start_run,$(patsubst rtl/%,$(BIST_START)/bad/rtl/%,$(BIST_START_FILES)),$(BIST_START)/bad/design)
	@test "$$(cat $(BIST_START)/bad/design.status)" != 0 && test "$$(tail -n 1 $(BIST_START)/bad/design.log)" = FAIL && \
	  grep -q "^52 trials: [1-9][0-9]* part the partitions" $(BIST_START)/bad/design.log
	@rm -rf $(BIST_START)/release12 && mkdir -p $(BIST_START)/release12
	cp -r rtl $(BIST_START)/release12/rtl
	patch -p1 -d $(BIST_START)/release12 < tests/cases/bist_start_release12.patch
	$(call bist_start_run,$(patsubst rtl/%,$(BIST_START)/release12/rtl/%,$(BIST_START_FILES)),$(BIST_START)/release12/design)
	@test "$$(cat $(BIST_START)/release12/design.status)" != 0 && test "$$(tail -n 1 $(BIST_START)/release12/design.log)" = FAIL && \
	  grep -q "^52 trials: 2 lose a frame before the partitions close" $(BIST_START)/release12/design.log && \
	  grep -q "^52 trials: 0 part the partitions" $(BIST_START)/release12/design.log
	@rm -rf $(BIST_START)/hold_no_reset && mkdir -p $(BIST_START)/hold_no_reset
	cp -r rtl $(BIST_START)/hold_no_reset/rtl
	patch -p1 -d $(BIST_START)/hold_no_reset < tests/cases/bist_start_hold_no_reset.patch
	$(call bist_start_run,$(patsubst rtl/%,$(BIST_START)/hold_no_reset/rtl/%,$(BIST_START_FILES)),$(BIST_START)/hold_no_reset/design)
	@log=$(BIST_START)/hold_no_reset/design.log; test "$$(cat $(BIST_START)/hold_no_reset/design.status)" != 0 && \
	  test "$$(tail -n 1 $$log)" = FAIL && \
	  grep -q "^52 trials: 0 lose a frame before the partitions close" $$log && \
	  grep -q "^52 trials: 0 hide the FIFO head longer than 5 cycles" $$log && \
	  grep -q "^52 trials: 0 part the partitions" $$log && \
	  grep -q "^52 trials: 0 did not finish" $$log && \
	  grep -q "^160 reset trials: [1-9][0-9]* break the hold of a start" $$log
	@rm -rf $(BIST_START)/no_close && mkdir -p $(BIST_START)/no_close
	cp -r rtl $(BIST_START)/no_close/rtl
	patch -p1 -d $(BIST_START)/no_close < tests/cases/bist_start_no_close.patch
	$(call bist_start_run,$(patsubst rtl/%,$(BIST_START)/no_close/rtl/%,$(BIST_START_FILES)),$(BIST_START)/no_close/design)
	@log=$(BIST_START)/no_close/design.log; test "$$(cat $(BIST_START)/no_close/design.status)" != 0 && \
	  test "$$(tail -n 1 $$log)" = FAIL && \
	  grep -q "^52 trials: 0 part the partitions" $$log && \
	  grep -q "^43 quiet trials: [1-9][0-9]* did not close and march at S+260 and S+261" $$log
	@echo "bist-start-selftest: the unguarded start parted the partitions, release 1.2's start lost the frame at S+4, the start whose hold outlives rst_n broke the hold after the reset, and partitions that close only at a schedule boundary never marched with the link quiet inside a schedule, as they must"

# the chip testbench's starts in traffic, stepped across a frame period, on
# the RTL; sign-off runs it as an extra bench, outside the design's twelve
CHIP_STEPS := $(CHECKS)/chip_steps

chip-steps:
	@mkdir -p $(CHIP_STEPS)
	@{ echo -DFUNCTIONAL; echo rtl/cwd_pkg.sv; ls rtl/*.sv | grep -v cwd_pkg.sv; \
	  for file in tb/unit/top_cells.sv $(RESET_X_MODELS) tb/cwd_chip_tb.sv; do echo $$file; done; } > $(CHIP_STEPS)/bench.f
	taskset -c 0-$$(($(THREADS) - 1)) $(SIMULATE) -f $(CHIP_STEPS)/bench.f --top cwd_chip_tb +test=bist_steps \
	  > $(CHIP_STEPS)/bench.log 2>&1; echo $$? > $(CHIP_STEPS)/bench.status; tail -n 3 $(CHIP_STEPS)/bench.log
	@test "$$(cat $(CHIP_STEPS)/bench.status)" = 0 && test "$$(tail -n 1 $(CHIP_STEPS)/bench.log)" = "BENCH PASS" && \
	  ! grep -q "^ERROR" $(CHIP_STEPS)/bench.log

# The error unit reads the sample and the reference from the halfbands'
# output registers at each error load and slice shift. A bound checker keeps
# the copies that the unit no longer has and compares them at every use, in
# the five runs of the partition testbench.
HELD_CHECK := $(CHECKS)/held_check
HELD_CHECK_PATCH := tests/cases/held_early_write.patch
HELD_CHECK_RUNS := part_workload part_reset part_bist part_control part_exponent

define held_check_run
	@mkdir -p $(2)
	@{ echo -DFUNCTIONAL; for file in $(RESET_X_MODELS) tb/unit/sg13g2_slgcp_1.v $(1) tb/unit/held_check.sv tb/cwd_part_tb.sv; do echo $$file; done; } > $(2)/bench.f
	@status=0; for run in $(HELD_CHECK_RUNS); do \
	  taskset -c 0-$$(($(THREADS) - 1)) $(SIMULATE) -f $(2)/bench.f --top cwd_part_tb +test=$$run > $(2)/$$run.log 2>&1 || status=1; \
	  echo "$$run: $$(grep -c 'held_check: .* changed' $(2)/$$run.log) misses, $$(grep -h '^held_check: .* checked' $(2)/$$run.log)"; \
	done; echo $$status > $(2)/status
endef

held-check:
	$(call held_check_run,$(PART_RTL),$(HELD_CHECK)/design)
	@test "$$(cat $(HELD_CHECK)/design/status)" = 0 && ! grep -q "held_check: .* changed" $(HELD_CHECK)/design/*.log && \
	  test "$$(grep -l '^held_check: .* checked' $(HELD_CHECK)/design/*.log | wc -l)" = 5
	@echo "held-check: PASS"

# a halfband that rewrites its output registers with every result of the
# stream must fail the checker
held-check-selftest:
	@rm -rf $(HELD_CHECK)/bad && mkdir -p $(HELD_CHECK)/bad
	cp -r rtl $(HELD_CHECK)/bad/rtl
	patch -p1 -d $(HELD_CHECK)/bad < $(HELD_CHECK_PATCH)
	$(call held_check_run,$(patsubst rtl/%,$(HELD_CHECK)/bad/rtl/%,$(PART_RTL)),$(HELD_CHECK)/bad/design)
	@test "$$(cat $(HELD_CHECK)/bad/design/status)" != 0 && grep -q "held_check: sample of group" $(HELD_CHECK)/bad/design/part_workload.log
	@echo "held-check-selftest: the checker failed on the early rewrite of the output registers, as it must"

# The operand banks of the canceller units load only in the pass stages that
# they serve. A checker bound into every unit holds each gate's enable against
# the stages of the control, in two runs of the partition testbench.
GATE_ENABLE := $(CHECKS)/gate_enable
GATE_ENABLE_PATCH := tests/cases/gate_update_read_stuck.patch
GATE_ENABLE_RUNS := part_workload part_control

define gate_enable_run
	@mkdir -p $(2)
	@{ echo -DFUNCTIONAL; for file in $(RESET_X_MODELS) tb/unit/sg13g2_slgcp_1.v $(1) tb/unit/gate_enable_check.sv tb/cwd_part_tb.sv; do echo $$file; done; } > $(2)/bench.f
	@status=0; for run in $(GATE_ENABLE_RUNS); do \
	  taskset -c 0-$$(($(THREADS) - 1)) $(SIMULATE) -f $(2)/bench.f --top cwd_part_tb +test=$$run > $(2)/$$run.log 2>&1 || status=1; \
	  echo "$$run: $$(grep -h '^BENCH' $(2)/$$run.log), $$(grep -c 'gate_enable_check: .* gate ' $(2)/$$run.log) violations"; \
	  grep -h '^gate_enable_check: .* checked' $(2)/$$run.log | sed 's/^/  /'; \
	done; echo $$status > $(2)/status
endef

gate-enable-check:
	$(call gate_enable_run,$(PART_RTL),$(GATE_ENABLE)/design)
	@test "$$(cat $(GATE_ENABLE)/design/status)" = 0 && ! grep -q "gate_enable_check: .* gate " $(GATE_ENABLE)/design/*.log && \
	  test "$$(grep -h '^gate_enable_check: .* checked, .* 0 violations$$' $(GATE_ENABLE)/design/*.log | wc -l)" = 4
	@echo "gate-enable-check: PASS"

# the sign-off survivor, update_read stuck at 1 in the step gate's enable,
# must fail the checker
gate-enable-check-selftest:
	@rm -rf $(GATE_ENABLE)/bad && mkdir -p $(GATE_ENABLE)/bad
	cp -r rtl $(GATE_ENABLE)/bad/rtl
	patch -p1 -d $(GATE_ENABLE)/bad < $(GATE_ENABLE_PATCH)
	$(call gate_enable_run,$(patsubst rtl/%,$(GATE_ENABLE)/bad/rtl/%,$(PART_RTL)),$(GATE_ENABLE)/bad/design)
	@test "$$(cat $(GATE_ENABLE)/bad/design/status)" != 0 && \
	  grep -q "gate_enable_check: .*u_cancel\[0\].*step gate open outside update stages 1 and 5" $(GATE_ENABLE)/bad/design/part_workload.log
	@echo "gate-enable-check-selftest: the checker failed on the step gate left open by update_read stuck at 1, as it must"

# cell area of both levels by unit, cell class and register function, from
# the synthesized netlist, the placed DEF and the routed DEF of AREA_BUILD
AREA_BUILD ?= $(BUILD)
AREA_SPLIT := $(CHECKS)/area_split
AREA_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
AREA_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
AREA_LEFS := --lef $(AREA_KIT)/sg13g2_stdcell.lef --lef $(AREA_SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

area-split:
	@mkdir -p $(AREA_SPLIT)
	python3 flow/area_split.py $(AREA_LEFS) --lef $(AREA_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --netlist $(AREA_BUILD)/cwd_part/synth/cwd_part.v --def $(AREA_BUILD)/cwd_part/layout/4_place.def \
	  --def $(AREA_BUILD)/cwd_part/layout/final.def > $(AREA_SPLIT)/part.txt
	python3 flow/area_split.py $(AREA_LEFS) --lef $(AREA_SRAMS)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	  --lef $(AREA_KIT)/sg13g2_io.lef --lef $(AREA_KIT)/bondpad_70x70.lef --lef $(AREA_BUILD)/cwd_part/handoff/cwd_part.lef \
	  --port-macro cwd_part --top-groups 20 --netlist $(AREA_BUILD)/cwd_chip/synth/cwd_chip.v \
	  --def $(AREA_BUILD)/cwd_chip/layout/4_place.def --def $(AREA_BUILD)/cwd_chip/layout/final.def > $(AREA_SPLIT)/chip.txt
	@echo "area-split: $(AREA_SPLIT)/part.txt and $(AREA_SPLIT)/chip.txt"

area-split-selftest:
	python3 -m pytest -q tests/test_area_split.py

checks-selftest: floorplan-check-selftest keepout-check-selftest antenna-strict-selftest sram-fill-check-selftest reset-x-selftest bench-bist-selftest bist-start-selftest interface-timing-selftest held-check-selftest \
  gate-enable-check-selftest area-split-selftest
