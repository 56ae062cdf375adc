INTERFACE := $(CHECKS)/interface

.PHONY: interface-timing interface-timing-selftest

# The interface description's bounds at the chip's pins, on the RTL: frame
# taking and gap events on the link, register writes into the partitions, a
# beam's output latency, READY and the ring side after rst_n, LINK_DROPS
# saturation, the memory BIST with the link quiet inside a schedule, and the
# gap counted for link resets with and without a frame since power-up.
# Each run is RUN:RATE:SEED. The runs go side by side, each pinned to one of
# the first THREADS cores, so that a run never shares its core.
INTERFACE_RTL := rtl/cwd_pkg.sv $(filter-out rtl/cwd_pkg.sv,$(wildcard rtl/*.sv))
INTERFACE_BENCH := tb/interface_tb.sv
INTERFACE_RUNS := bist:nominal:1 bist:fast:2 bist:slow:3 drops:nominal:1 drops:fast:2 drops:slow:3 \
                  output:nominal:1 output:nominal:2 output:nominal:3 output:fast:4 output:slow:5 link:nominal:1 \
                  link:nominal:2 link:fast:3 link:slow:4 reset:nominal:1 reset:slow:2 link_reset:nominal:1 \
                  link_reset:fast:2 link_reset:slow:3

define interface_run
	@mkdir -p $(2)
	@{ echo -DFUNCTIONAL; for file in $(RESET_X_MODELS) tb/unit/top_cells.sv $(1) $(INTERFACE_BENCH); do echo $$file; done; } > $(2)/bench.f
	@echo $(3) | tr ' ' '\n' | xargs -P $(THREADS) --process-slot-var=SLOT -I RUN sh -c ' \
	  set -- $$(echo RUN | tr : " "); name=$$1_$$2_$$3; start=$$(date +%s%N); \
	  taskset -c $$SLOT $(SIMULATE) -f $(2)/bench.f --top interface_tb +run=$$1 +rate=$$2 +seed=$$3 > $(2)/$$name.log 2>&1; \
	  code=$$?; echo $$code > $(2)/$$name.status; tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  echo "$$name: $$(tail -n 1 $(2)/$$name.log), $$(grep -h "^interface_tb: " $(2)/$$name.log | sed "s/^.*seed [0-9]*: //"), simulator exit $$code, $$((tenths / 10)).$$((tenths % 10)) s"'
endef

interface-timing:
	$(call interface_run,$(INTERFACE_RTL),$(INTERFACE),$(INTERFACE_RUNS))
	@status=0; for run in $(INTERFACE_RUNS); do name=$$(echo $$run | tr : _); \
	  test "$$(cat $(INTERFACE)/$$name.status)" = 0 && test "$$(tail -n 1 $(INTERFACE)/$$name.log)" = PASS || status=1; \
	done; if [ $$status = 0 ]; then echo "interface-timing: PASS"; else echo "interface-timing: FAIL"; fi; exit $$status

# one run of the bench on a copy of the RTL with a patch from tests/cases,
# which must end in FAIL with the given message
define interface_bad_run
	@rm -rf $(INTERFACE)/bad_$(1) && mkdir -p $(INTERFACE)/bad_$(1)
	cp -r rtl $(INTERFACE)/bad_$(1)/rtl
	patch -p1 -d $(INTERFACE)/bad_$(1) < tests/cases/interface_$(1).patch
	$(call interface_run,$(patsubst rtl/%,$(INTERFACE)/bad_$(1)/rtl/%,$(INTERFACE_RTL)),$(INTERFACE)/bad_$(1),$(2))
	@log=$(INTERFACE)/bad_$(1)/$(subst :,_,$(2)).log; test "$$(cat $(INTERFACE)/bad_$(1)/$(subst :,_,$(2)).status)" != 0 && \
	  test "$$(tail -n 1 $$log)" = FAIL && grep -q "$(3)" $$log
endef

comma := ,

# READY registered once more before STATUS, LINK_DROPS counting on past
# 0xFFFF, the FIFO's head shown a cycle after its write pointer arrives, the
# second BIST pulse a cycle late, and a receiver whose record of a dropped
# frame outlives link_rst_n, so that a reset after a dropped frame adds nothing
interface-timing-selftest:
	$(call interface_bad_run,ready_late,reset:nominal:1,READY rose 261 clk cycles after rst_n rose at the pin)
	$(call interface_bad_run,drops_wrap,drops:nominal:1,LINK_DROPS read 0x003f after 65599 frames cut short)
	$(call interface_bad_run,take_late,link:nominal:1,was taken 7 clk cycles after the link_clk edge of its last beat)
	$(call interface_bad_run,quiet_late,bist:nominal:1,the second bist_start came 258 clk cycles after S)
	$(call interface_bad_run,reset_counts,link_reset:nominal:1,a bad check byte between the first two: LINK_DROPS rose by 1$(comma) expected exactly 2)
	@echo "interface-timing-selftest: READY a cycle late, a LINK_DROPS that wraps, a frame taken a cycle late, a late second BIST pulse and a link reset lost after a dropped frame failed, as they must"
