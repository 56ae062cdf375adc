# the build with the finished layouts and the chip GDS
FILL_FROM ?= $(BUILD)
FILL_TIMING ?= $(FILL_FROM)/fill_timing
FILL_MODES := func shift bist
FILL_PARTS := u_part0 u_part1 u_part2 u_part3
FILL_SDC_DIR ?= constraints
FILL_PART_LEF = $(FILL_FROM)/cwd_part/handoff/cwd_part.lef
FILL_NET ?= net3022
FILL_NET_PART ?= u_part0

.PHONY: fill-timing fill-boxes fill-net

# The fill goes into the routed databases as fill shapes, which the flow's
# extraction counts. The partition takes each instance's fill in turn, the
# top its own, and the flat chip each partition instance's extraction.
fill-timing: fill-boxes
	@rm -f $(FILL_TIMING)/slacks.txt
	@mkdir -p $(FILL_TIMING)/cwd_part $(FILL_TIMING)/cwd_chip $(FILL_TIMING)/flat
	@for mode in $(FILL_MODES); do for name in nofill $(FILL_PARTS); do \
	  fill=$(abspath $(FILL_TIMING))/boxes/$$name.fill; [ $$name != nofill ] || fill=; \
	  LEVEL=cwd_part NAME=$$name MODE=$$mode FILL=$$fill OUT=$(abspath $(FILL_TIMING))/cwd_part \
	    LAYOUT_DB=$(abspath $(FILL_FROM))/cwd_part/layout/10_eco.odb SDC_DIR=$(abspath $(FILL_SDC_DIR)) \
	    LAYOUT_HOOKS=$(CURDIR)/$(LAYOUT_HOOKS) \
	    $(LAYOUT) flow/fill_timing.tcl > $(FILL_TIMING)/cwd_part/$$name.$$mode.log 2>&1 || \
	    { tail -n 5 $(FILL_TIMING)/cwd_part/$$name.$$mode.log; exit 1; }; \
	  grep "^slack: " $(FILL_TIMING)/cwd_part/$$name.$$mode.log >> $(FILL_TIMING)/slacks.txt; \
	done; done
	@for mode in $(FILL_MODES); do for name in nofill fill; do for corner in slow fast; do \
	  fill=$(abspath $(FILL_TIMING))/boxes/cwd_chip.fill; [ $$name != nofill ] || fill=; \
	  LEVEL=cwd_chip NAME=$$name MODE=$$mode CORNER=$$corner FILL=$$fill OUT=$(abspath $(FILL_TIMING))/cwd_chip \
	    LAYOUT_DB=$(abspath $(FILL_FROM))/cwd_chip/layout/10_eco.odb SDC_DIR=$(abspath $(FILL_SDC_DIR)) \
	    PART_LEF=$(abspath $(FILL_PART_LEF)) LAYOUT_HOOKS=$(CURDIR)/$(LAYOUT_HOOKS) \
	    $(LAYOUT) flow/fill_timing.tcl > $(FILL_TIMING)/cwd_chip/$$name.$$mode.$$corner.log 2>&1 || \
	    { tail -n 5 $(FILL_TIMING)/cwd_chip/$$name.$$mode.$$corner.log; exit 1; }; \
	  grep "^slack: " $(FILL_TIMING)/cwd_chip/$$name.$$mode.$$corner.log >> $(FILL_TIMING)/slacks.txt; \
	done; done; done
	@for mode in $(FILL_MODES); do for name in nofill fill; do for corner in slow fast; do \
	  spefs=; for part in $(FILL_PARTS); do \
	    [ $$name = nofill ] && spefs="$$spefs $(abspath $(FILL_TIMING))/cwd_part/nofill_$$corner.spef" || \
	      spefs="$$spefs $(abspath $(FILL_TIMING))/cwd_part/$${part}_$$corner.spef"; \
	  done; \
	  NAME=$$name MODE=$$mode CORNER=$$corner OUT=$(abspath $(FILL_TIMING))/flat SDC_DIR=$(abspath $(FILL_SDC_DIR)) \
	    PART_NETLIST=$(abspath $(FILL_FROM))/cwd_part/layout/10_eco.v CHIP_NETLIST=$(abspath $(FILL_FROM))/cwd_chip/layout/10_eco.v \
	    CHIP_SPEF=$(abspath $(FILL_TIMING))/cwd_chip/$${name}_$$corner.spef PART_SPEFS="$$spefs" \
	    $(LAYOUT) flow/fill_flat.tcl > $(FILL_TIMING)/flat/$$name.$$mode.$$corner.log 2>&1 || \
	    { tail -n 5 $(FILL_TIMING)/flat/$$name.$$mode.$$corner.log; exit 1; }; \
	  grep "^slack: " $(FILL_TIMING)/flat/$$name.$$mode.$$corner.log >> $(FILL_TIMING)/slacks.txt; \
	done; done; done
	python3 flow/fill_compare.py --level cwd_part --without $(FILL_TIMING)/cwd_part/nofill_slow.spef \
	  $(foreach part,$(FILL_PARTS),--with $(part)=$(FILL_TIMING)/cwd_part/$(part)_slow.spef) \
	  --clock-nets $(FILL_TIMING)/cwd_part/cwd_part.clock_nets > $(FILL_TIMING)/cwd_part.capacitance.txt || \
	  { cat $(FILL_TIMING)/cwd_part.capacitance.txt; exit 1; }
	python3 flow/fill_compare.py --level cwd_chip --without $(FILL_TIMING)/cwd_chip/nofill_slow.spef \
	  --with fill=$(FILL_TIMING)/cwd_chip/fill_slow.spef \
	  --clock-nets $(FILL_TIMING)/cwd_chip/cwd_chip.clock_nets > $(FILL_TIMING)/cwd_chip.capacitance.txt || \
	  { cat $(FILL_TIMING)/cwd_chip.capacitance.txt; exit 1; }
	@cat $(FILL_TIMING)/cwd_part.capacitance.txt $(FILL_TIMING)/cwd_chip.capacitance.txt
	python3 flow/fill_slacks.py --modes "$(FILL_MODES)" --parts "$(FILL_PARTS)" $(FILL_TIMING)/slacks.txt \
	  > $(FILL_TIMING)/slacks.rpt; status=$$?; cat $(FILL_TIMING)/slacks.rpt; exit $$status

# The GDS must be the stream of the layouts timed here: its stamp holds the
# sums of the chip DEF and the partition GDS.
fill-boxes:
	@for level in cwd_part cwd_chip; do \
	  cmp -s $(FILL_FROM)/$$level/layout/final.def $(FILL_FROM)/$$level/layout/10_eco.def || \
	    { echo "fill timing: $$level final.def is not its 10_eco.def"; exit 1; }; \
	done
	@for file in $(FILL_FROM)/cwd_chip/layout/final.def $(FILL_FROM)/cwd_part/layout/final.gds; do \
	  grep -q "^`sha256sum < $$file | cut -c1-64` " $(FILL_FROM)/cwd_chip/stamps/gds || \
	    { echo "fill timing: the chip GDS was not streamed from $$file"; exit 1; }; \
	done
	@mkdir -p $(FILL_TIMING)/boxes
	$(PYTHON_EXE) flow/fill_boxes.py --gds $(FILL_FROM)/cwd_chip/layout/final.gds \
	  --plan $(FILL_FROM)/cwd_chip/layout/floorplan_plan.json --out $(FILL_TIMING)/boxes

# one net's wire, the fill beside it and its extracted capacitance without
# and with that fill, after fill-timing
fill-net:
	$(PYTHON_EXE) flow/fill_net.py --def $(FILL_FROM)/cwd_part/layout/10_eco.def \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --fill $(FILL_TIMING)/boxes/$(FILL_NET_PART).fill \
	  --net $(FILL_NET) --spef $(FILL_TIMING)/cwd_part/nofill_slow.spef $(FILL_TIMING)/cwd_part/$(FILL_NET_PART)_slow.spef
