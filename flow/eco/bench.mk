# The chip testbench of release 1.3 is a patched copy of the frozen bench,
# with the ID of revision 2 and the run bist_steps. Its runs bist_steps and
# ring must pass on the patched RTL and fail on release 1.2's: ring on the
# ID, and bist_steps on the ID and on the beam sum's assertion that the
# one-cycle dip of core_ready in S+4 trips (its flush empties the queue of
# frame counts), with no other error. In steady traffic no frame waits at
# the FIFO's head in S+4, so release 1.2 loses none at the pins; a loss, if
# the bench saw one, would be allowed here as well.
ECO_TB_PATCH := eco/cwd_chip_tb.patch
ECO_TB_DIR := $(ECO)/tb
ECO_CHIP_BENCH := $(CHECKS)/eco_chip_bench

.PHONY: eco-tb eco-chip-bench

# patched copy of the chip testbench
eco-tb: $(ECO)/stamps/tb.done
$(eval $(call stamp,$(ECO)/stamps/tb,tb/cwd_chip_tb.sv $(ECO_TB_PATCH),))
$(ECO)/stamps/tb.done: $(ECO)/stamps/tb
	@rm -rf $(ECO_TB_DIR) && mkdir -p $(ECO_TB_DIR)
	cp tb/cwd_chip_tb.sv $(ECO_TB_DIR)/
	patch -s -p1 -d $(ECO) < $(ECO_TB_PATCH)
	@touch $@

# one run of the patched bench on the RTL in folder $(1), run $(2), logs $(3)
define eco_chip_bench_run
	@{ echo -DFUNCTIONAL; echo $(1)/cwd_pkg.sv; ls $(1)/*.sv | grep -v cwd_pkg.sv; \
	  for file in tb/unit/top_cells.sv $(RESET_X_MODELS) $(ECO_TB_DIR)/cwd_chip_tb.sv; do echo $$file; done; } > $(3).f
	@begin=$$(date +%s%N); \
	  taskset -c 0-$$(($(THREADS) - 1)) $(SIMULATE) -f $(3).f --top cwd_chip_tb +test=$(2) > $(3).log 2>&1; \
	  echo $$? > $(3).status; \
	  echo "$(notdir $(3)): exit $$(cat $(3).status), $$(( ($$(date +%s%N) - begin) / 1000000 )) ms, $$(grep "^BENCH" $(3).log | tail -n 1)"
endef

# a pass ends in BENCH PASS with no error from the bench or the RTL's assertions
define eco_chip_bench_pass
test "$$(cat $(1).status)" = 0 && test "$$(tail -n 1 $(1).log)" = "BENCH PASS" && ! grep -q "^ERROR" $(1).log
endef

# a failure shows the ID's error, those that $(2) names as grep patterns, and no other
ID_ERROR := register 0000 reads 43574401, expected 43574402
LOSS_ERROR := in S-2 of a decision: the beams before the march miss a frame sent before the close
FLUSH_ERROR := cwd_beam_sum: beam complete before the count of its newest frame

define eco_chip_bench_fail
test "$$(cat $(1).status)" != 0 && ! grep "^ERROR" $(1).log | grep -v -e "$(ID_ERROR)" $(2) -e ": bench failed$$" | grep -q .
endef

# all four runs before any is judged, so that every log is kept
eco-chip-bench: eco-rtl eco-tb
	@rm -rf $(ECO_CHIP_BENCH) && mkdir -p $(ECO_CHIP_BENCH)
	$(call eco_chip_bench_run,$(ECO_RTL_DIR),bist_steps,$(ECO_CHIP_BENCH)/revision2_bist_steps)
	$(call eco_chip_bench_run,$(ECO_RTL_DIR),ring,$(ECO_CHIP_BENCH)/revision2_ring)
	$(call eco_chip_bench_run,rtl,bist_steps,$(ECO_CHIP_BENCH)/release12_bist_steps)
	$(call eco_chip_bench_run,rtl,ring,$(ECO_CHIP_BENCH)/release12_ring)
	@status=0; \
	if $(call eco_chip_bench_pass,$(ECO_CHIP_BENCH)/revision2_bist_steps); then echo "revision 2, bist_steps: PASS, as it must"; \
	  else echo "revision 2, bist_steps: did not pass"; grep -m 5 "^ERROR" $(ECO_CHIP_BENCH)/revision2_bist_steps.log; status=1; fi; \
	if $(call eco_chip_bench_pass,$(ECO_CHIP_BENCH)/revision2_ring); then echo "revision 2, ring: PASS, as it must"; \
	  else echo "revision 2, ring: did not pass"; grep -m 5 "^ERROR" $(ECO_CHIP_BENCH)/revision2_ring.log; status=1; fi; \
	if $(call eco_chip_bench_fail,$(ECO_CHIP_BENCH)/release12_ring,) && \
	   grep -q "^BENCH FAIL: .* first: $(ID_ERROR)" $(ECO_CHIP_BENCH)/release12_ring.log; then \
	  echo "release 1.2, ring: FAIL on the ID, as it must"; \
	  else echo "release 1.2, ring: not the failure on the ID"; grep -m 5 "^ERROR" $(ECO_CHIP_BENCH)/release12_ring.log; status=1; fi; \
	if $(call eco_chip_bench_fail,$(ECO_CHIP_BENCH)/release12_bist_steps,-e "$(FLUSH_ERROR)" -e "$(LOSS_ERROR)") && \
	   grep -q "$(ID_ERROR)" $(ECO_CHIP_BENCH)/release12_bist_steps.log && \
	   grep -q "^ERROR.*$(FLUSH_ERROR)" $(ECO_CHIP_BENCH)/release12_bist_steps.log; then \
	  echo "release 1.2, bist_steps: FAIL on the ID and on the beam sum's flush in S+4, as it must"; \
	  else echo "release 1.2, bist_steps: not the failure on the ID and the beam sum's flush"; \
	  grep -m 5 "^ERROR" $(ECO_CHIP_BENCH)/release12_bist_steps.log; status=1; fi; \
	exit $$status
