# included after the partition's and the chip's fragments

HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_PART_FROM ?= $(PART)/layout
HANDOFF_CHIP_FROM ?= $(CHIP)/layout
HANDOFF_CHIP_STAGE ?= 10_eco
HANDOFF_CHIP_RUN ?= cwd_chip
HANDOFF_CHIP_EQUIV ?= equiv-chip
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# The partition's Liberty arcs lay within 3 ps of its own routed timing at
# every corner, the error of the output arcs' load tables. The allowance of
# 10 ps is three times that, and a tenth of the 0.1 ns hold margin that the
# chip's repairs keep, so an arc within it cannot use up that margin.
HANDOFF_TOLERANCE_NS := 0.010

.PHONY: handoff handoff-views handoff-abstract handoff-port-timing handoff-equivalence handoff-signoff-gds \
        handoff-selftest

# The hand-off reads each level's final database, GDS and netlist as they
# stand and builds none of them, so it runs after the flow and sign-off. Every
# check runs, so that one miss does not hide another.
HANDOFF_CHECK_TARGETS := handoff-abstract handoff-port-timing handoff-equivalence handoff-signoff-gds

handoff:
	@$(MAKE) --no-print-directory handoff-views
	@status=0; for check in $(HANDOFF_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$check || { echo "failed: $$check"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "handoff: every check passed"; else echo "handoff: FAILED"; fi; exit $$status

# views of both levels

HANDOFF_PART_ENV := LEVEL=cwd_part RESULTS=$(abspath $(HANDOFF_PART_FROM)) HANDOFF=$(abspath $(HANDOFF))/cwd_part
HANDOFF_CHIP_ENV := LEVEL=cwd_chip HANDOFF_FROM=$(abspath $(HANDOFF_CHIP_FROM))/$(HANDOFF_CHIP_STAGE).odb \
                    PART_LEF=$(abspath $(HANDOFF))/cwd_part/cwd_part.lef
HANDOFF_INPUTS := $(HANDOFF_PART_FROM)/10_eco.odb $(HANDOFF_PART_FROM)/final.gds \
                  $(HANDOFF_CHIP_FROM)/$(HANDOFF_CHIP_STAGE).odb $(HANDOFF_CHIP_FROM)/$(HANDOFF_CHIP_STAGE).v $(HANDOFF_CHIP_FROM)/final.gds

handoff-views:
	@for file in $(HANDOFF_INPUTS); do test -f $$file || { echo "handoff: no $$file"; exit 1; }; done
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/cwd_part $(HANDOFF)/cwd_chip $(HANDOFF_CHECKS)

	grep -v set_driving_cell constraints/cwd_part.func.sdc > $(HANDOFF_CHECKS)/cwd_part.view.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_PART_ENV) CORNER=$$corner VIEW_SDC=$(abspath $(HANDOFF_CHECKS))/cwd_part.view.sdc \
	    $(LAYOUT) $(PART_FLOW)/views_routed.tcl > $(HANDOFF_CHECKS)/views_$$corner.log 2>&1 || \
	    { tail -n 5 $(HANDOFF_CHECKS)/views_$$corner.log; exit 1; }; \
	  mv $(HANDOFF)/cwd_part/cwd_part_$$corner.checks.rpt $(HANDOFF_CHECKS)/; \
	done
	cp $(HANDOFF_PART_FROM)/final.gds $(HANDOFF)/cwd_part/cwd_part.gds

	$(HANDOFF_CHIP_ENV) HANDOFF_DIR=$(abspath $(HANDOFF))/cwd_chip \
	  $(LAYOUT) $(CHIP_FLOW)/handoff.tcl > $(HANDOFF_CHECKS)/chip_parasitics.log 2>&1 || \
	  { tail -n 5 $(HANDOFF_CHECKS)/chip_parasitics.log; exit 1; }
	cp $(HANDOFF_CHIP_FROM)/$(HANDOFF_CHIP_STAGE).v $(HANDOFF)/cwd_chip/cwd_chip.v
	cp $(HANDOFF_CHIP_FROM)/final.gds $(HANDOFF)/cwd_chip/cwd_chip.gds

	@for mode in $(HANDOFF_MODES); do \
	  LEVEL=cwd_part HANDOFF_FROM=$(abspath $(HANDOFF_PART_FROM))/10_eco.odb CORNER=slow \
	    HANDOFF_SPEF=$(abspath $(HANDOFF))/cwd_part/cwd_part_slow.spef MODE_SDC=constraints/cwd_part.$$mode.sdc \
	    HANDOFF_SDC=$(abspath $(HANDOFF))/cwd_part/cwd_part.$$mode.sdc \
	    $(LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF_CHECKS)/sdc_cwd_part_$$mode.log 2>&1 || \
	    { tail -n 5 $(HANDOFF_CHECKS)/sdc_cwd_part_$$mode.log; exit 1; }; \
	  $(HANDOFF_CHIP_ENV) MODE_SDC=constraints/cwd_chip.$$mode.sdc \
	    HANDOFF_SDC=$(abspath $(HANDOFF))/cwd_chip/cwd_chip.$$mode.sdc \
	    $(LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF_CHECKS)/sdc_cwd_chip_$$mode.log 2>&1 || \
	    { tail -n 5 $(HANDOFF_CHECKS)/sdc_cwd_chip_$$mode.log; exit 1; }; \
	done
	@ls $(HANDOFF)/cwd_part $(HANDOFF)/cwd_chip

# checks

handoff-abstract:
	@$(PYTHON_EXE) flow/check_abstract.py --lef $(HANDOFF)/cwd_part/cwd_part.lef --gds $(HANDOFF)/cwd_part/cwd_part.gds \
	  --map $(HANDOFF_PLATFORM)/sg13g2.map --tech $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef \
	  > $(HANDOFF_CHECKS)/abstract.txt; status=$$?; cat $(HANDOFF_CHECKS)/abstract.txt; exit $$status

# words: corner, Liberty view, output prefix
define port_timing_view
	LEVEL=cwd_part CORNER=$(1) PORT_TIMING_SIDE=view PORT_TIMING_SDC=$(abspath $(HANDOFF_CHECKS))/cwd_part.view.sdc \
	  PORT_TIMING_LEF=$(abspath $(HANDOFF))/cwd_part/cwd_part.lef PORT_TIMING_LIB=$(abspath $(2)) \
	  PORT_TIMING_WRAPPER=$(abspath $(HANDOFF_CHECKS))/cwd_part_view.v PORT_TIMING_REPORT=$(abspath $(3)).view.txt \
	  $(LAYOUT) $(PART_FLOW)/port_timing.tcl > $(3).view.log 2>&1
endef

# each corner's Liberty view against the routed partition with that
# corner's SPEF, port by port
handoff-port-timing:
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  prefix=$(HANDOFF_CHECKS)/port_timing_$$corner; \
	  LEVEL=cwd_part CORNER=$$corner PORT_TIMING_SIDE=layout PORT_TIMING_SDC=$(abspath $(HANDOFF_CHECKS))/cwd_part.view.sdc \
	    PORT_TIMING_FROM=$(abspath $(HANDOFF_PART_FROM))/10_eco.odb \
	    PORT_TIMING_SPEF=$(abspath $(HANDOFF))/cwd_part/cwd_part_$$corner.spef \
	    PORT_TIMING_WRAPPER=$(abspath $(HANDOFF_CHECKS))/cwd_part_view.v PORT_TIMING_REPORT=$(abspath $(HANDOFF_CHECKS))/port_timing_$$corner.layout.txt \
	    $(LAYOUT) $(PART_FLOW)/port_timing.tcl > $$prefix.layout.log 2>&1 || \
	    { echo "handoff: the routed session of $$corner stopped"; tail -n 3 $$prefix.layout.log; status=1; continue; }; \
	  $(call port_timing_view,$$corner,$(HANDOFF)/cwd_part/cwd_part_$$corner.lib,$$prefix) || \
	    { echo "handoff: the view session of $$corner stopped"; tail -n 3 $$prefix.view.log; status=1; continue; }; \
	  python3 flow/check_port_timing.py --layout $$prefix.layout.txt --view $$prefix.view.txt \
	    --tolerance $(HANDOFF_TOLERANCE_NS) --title "cwd_part at $$corner" > $$prefix.txt || status=1; \
	  tail -n 4 $$prefix.txt; \
	done; exit $$status

# the handed-over netlists in the equivalence targets' own proofs, with the
# partition's final database taken as it stands
handoff-equivalence:
	@status=0; \
	$(MAKE) --no-print-directory -o $(PART)/layout/10_eco.odb equiv-part PART_EQUIV_LAST=$(HANDOFF)/cwd_part/cwd_part.v \
	  > $(HANDOFF_CHECKS)/equiv_part.log 2>&1 || status=1; tail -n 3 $(HANDOFF_CHECKS)/equiv_part.log; \
	$(MAKE) --no-print-directory $(HANDOFF_CHIP_EQUIV) CHIP_EQUIV_LAST=$(HANDOFF)/cwd_chip/cwd_chip.v \
	  > $(HANDOFF_CHECKS)/equiv_chip.log 2>&1 || status=1; tail -n 3 $(HANDOFF_CHECKS)/equiv_chip.log; \
	exit $$status

# each GDS against the one that its level's sign-off run read, with that
# run's DRC and LVS; the chip's run must also have read the partition's
# handed-over abstract and GDS
handoff-signoff-gds:
	@status=0; \
	python3 flow/check_signoff_gds.py --report $(HANDOFF_SIGNOFF)/cwd_part/report.json --config signoff/cwd_part.toml \
	  --gds $(HANDOFF)/cwd_part/cwd_part.gds > $(HANDOFF_CHECKS)/signoff_cwd_part.txt || status=1; \
	cat $(HANDOFF_CHECKS)/signoff_cwd_part.txt; \
	python3 flow/check_signoff_gds.py --report $(HANDOFF_SIGNOFF)/$(HANDOFF_CHIP_RUN)/report.json --config signoff/$(HANDOFF_CHIP_RUN).toml \
	  --gds $(HANDOFF)/cwd_chip/cwd_chip.gds --macro cwd_part=$(HANDOFF)/cwd_part \
	  > $(HANDOFF_CHECKS)/signoff_cwd_chip.txt || status=1; \
	cat $(HANDOFF_CHECKS)/signoff_cwd_chip.txt; \
	exit $$status

# The slow Liberty view with the setup arc of grp_valid 0.2 ns later must
# fail the port timing check on that port, against the routed session of the
# last hand-off, and the functional SDC with a constraint on a register that
# does not exist must stop the SDC writer.
HANDOFF_SELFTEST := $(HANDOFF_CHECKS)/selftest

handoff-selftest:
	@test -f $(HANDOFF_CHECKS)/port_timing_slow.layout.txt || { echo "handoff-selftest: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	cat constraints/cwd_part.func.sdc tests/cases/gate_unmatched.sdc > $(HANDOFF_SELFTEST)/cwd_part.func.sdc
	@if LEVEL=cwd_part HANDOFF_FROM=$(abspath $(HANDOFF_PART_FROM))/10_eco.odb CORNER=slow \
	  HANDOFF_SPEF=$(abspath $(HANDOFF))/cwd_part/cwd_part_slow.spef MODE_SDC=$(HANDOFF_SELFTEST)/cwd_part.func.sdc \
	  HANDOFF_SDC=$(abspath $(HANDOFF_SELFTEST))/written.sdc \
	  $(LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF_SELFTEST)/sdc.log 2>&1; then \
	  echo "handoff-selftest: the SDC with an unmatched name was written"; exit 1; fi
	@grep "^handoff: " $(HANDOFF_SELFTEST)/sdc.log
	@test ! -f $(HANDOFF_SELFTEST)/written.sdc
	python3 tests/cases/liberty_arc_shift.py $(HANDOFF)/cwd_part/cwd_part_slow.lib $(HANDOFF_SELFTEST)/cwd_part_slow.lib \
	  --pin grp_valid --check setup_rising --shift 0.2
	$(call port_timing_view,slow,$(HANDOFF_SELFTEST)/cwd_part_slow.lib,$(HANDOFF_SELFTEST)/port_timing_slow)
	@if python3 flow/check_port_timing.py --layout $(HANDOFF_CHECKS)/port_timing_slow.layout.txt \
	  --view $(HANDOFF_SELFTEST)/port_timing_slow.view.txt --tolerance $(HANDOFF_TOLERANCE_NS) \
	  > $(HANDOFF_SELFTEST)/port_timing_slow.txt; then echo "handoff-selftest: the changed arc passed"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_SELFTEST)/port_timing_slow.txt
	@test "$$(grep -c '^FAIL ' $(HANDOFF_SELFTEST)/port_timing_slow.txt)" = 1 && \
	  grep -q "^FAIL grp_valid: setup differs by -0.2" $(HANDOFF_SELFTEST)/port_timing_slow.txt
	@echo "handoff-selftest: the SDC writer stopped on the unmatched name and the port timing check failed on the changed arc alone, as they must"
