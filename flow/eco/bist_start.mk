# The start rule's bench with every frame that the distributor drops or holds
# checked against the partitions' close, on the RTL of revision 2, which must
# pass, and on release 1.2's, which must lose the frame decided two cycles
# before the start.
ECO_BIST_START := $(CHECKS)/eco_bist_start
ECO_BIST_START_FILES := $(PART_RTL) rtl/cwd_distrib.sv rtl/cwd_bist_start.sv
ECO_BIST_START_BENCH := tests/cases/part_distrib_bist_eco_tb.sv

.PHONY: eco-bist-start

define eco_bist_start_run
	@mkdir -p $(dir $(2))
	@{ echo -DFUNCTIONAL; for file in $(RESET_X_MODELS) tb/unit/sg13g2_slgcp_1.v $(1) $(ECO_BIST_START_BENCH); do echo $$file; done; } > $(2).f
	taskset -c 0-$$(($(THREADS) - 1)) $(SIMULATE) -f $(2).f --top part_distrib_bist_eco_tb > $(2).log 2>&1; \
	  echo $$? > $(2).status; tail -n 6 $(2).log
endef

# both runs before either is judged, so that both logs are kept
eco-bist-start: eco-rtl
	$(call eco_bist_start_run,$(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(ECO_BIST_START_FILES)),$(ECO_BIST_START)/revision2)
	$(call eco_bist_start_run,$(ECO_BIST_START_FILES),$(ECO_BIST_START)/release12)
	@test "$$(cat $(ECO_BIST_START)/revision2.status)" = 0 && test "$$(tail -n 1 $(ECO_BIST_START)/revision2.log)" = PASS
	@test "$$(cat $(ECO_BIST_START)/release12.status)" != 0 && test "$$(tail -n 1 $(ECO_BIST_START)/release12.log)" = FAIL && \
	  grep -q "^52 trials: 2 lose a frame before the partitions close" $(ECO_BIST_START)/release12.log && \
	  grep -q "^52 trials: 0 hide the FIFO head" $(ECO_BIST_START)/release12.log && \
	  grep -q "^52 trials: 0 part the partitions" $(ECO_BIST_START)/release12.log && \
	  grep -q "^52 trials: 0 did not finish" $(ECO_BIST_START)/release12.log && \
	  test "$$(grep -c "^backlog first, decision planned S-2, .* dropped [0-9]*@S+4 before the close, .*: LOSS$$" $(ECO_BIST_START)/release12.log)" = 2
	@echo "eco-bist-start: revision 2 passed, and release 1.2 lost the frame at S+4 in both starts after a decision at S-2, as it must"
