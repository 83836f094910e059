# added cells of a routed top by cause, path class and place, and the routed hold
# slack at FF of the flow against sign-off
CLASSIFY_FLOW ?= $(TOP)
CLASSIFY_SYNTH ?= $(TOP)/synth.v
CLASSIFY_SIGNOFF ?= build/signoff/iqc_top
CLASSIFY_OUT ?= build/classify
CLASSIFY_PARTITION ?= $(GROUP)
CLASSIFY_ECO ?= $(wildcard $(CLASSIFY_FLOW)/eco_cells.txt)
CLASSIFY_BAD := $(CLASSIFY_OUT)/bad

CLASSIFY_LEFS = $(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeram7_128x64.lef \
  $(CLASSIFY_PARTITION)/iqc_group.lef

# $(1) flow folder, $(2) sign-off folder, $(3) output folder
CLASSIFY_CELLS = python3 scripts/classify_cells.py --flow $(1) --synth $(CLASSIFY_SYNTH) --signoff $(2) \
  $(if $(CLASSIFY_ECO),--eco-cells $(CLASSIFY_ECO)) --lef $(CLASSIFY_LEFS) \
  --flow-hold $(CLASSIFY_OUT)/hold_ff_func.txt $(CLASSIFY_OUT)/hold_ff_shift.txt --out $(3)

.PHONY: classify classify-bad

classify:
	@mkdir -p $(CLASSIFY_OUT)
	@for mode in func shift; do \
	  if ! FLOW_LEVEL=top FLOW_OUT=$(CLASSIFY_OUT) FLOW_PARTITION=$(CLASSIFY_PARTITION) CLASSIFY_FLOW=$(CLASSIFY_FLOW) \
	    CLASSIFY_MODE=$$mode $(PNR_RUN) scripts/classify_cells.tcl > $(CLASSIFY_OUT)/timing_$$mode.log 2>&1; then \
	    tail -5 $(CLASSIFY_OUT)/timing_$$mode.log; echo "classify: $$mode timing failed, see $(CLASSIFY_OUT)/timing_$$mode.log"; exit 1; \
	  fi; \
	  grep "^classify timing" $(CLASSIFY_OUT)/timing_$$mode.log; \
	done
	@$(call CLASSIFY_CELLS,$(CLASSIFY_FLOW),$(CLASSIFY_SIGNOFF),$(CLASSIFY_OUT))

# Each case must fail with its own message: a sign-off folder without the power table,
# and a netlist in which one hold buffer carries a name that no step of the flow gives.
classify-bad: classify
	@rm -rf $(CLASSIFY_BAD) && mkdir -p $(CLASSIFY_BAD)/no_power $(CLASSIFY_BAD)/stray_cell
	@ln -s $(abspath $(CLASSIFY_SIGNOFF))/timing $(CLASSIFY_BAD)/no_power/timing
	@if $(call CLASSIFY_CELLS,$(CLASSIFY_FLOW),$(CLASSIFY_BAD)/no_power,$(CLASSIFY_BAD)/no_power/out) \
	  > $(CLASSIFY_BAD)/no_power.log 2>&1; then echo "no_power: the check passed a bad input"; exit 1; fi
	@grep "^FAIL classify: no file .*power/instances.tsv" $(CLASSIFY_BAD)/no_power.log \
	  || { echo "no_power: failed for another reason, see $(CLASSIFY_BAD)/no_power.log"; exit 1; }
	@ln -s $(abspath $(CLASSIFY_FLOW))/final.def $(CLASSIFY_BAD)/stray_cell/final.def
	@sed -E '0,/ hold[0-9]+ \(/s// stray_cell (/' $(CLASSIFY_FLOW)/final.v > $(CLASSIFY_BAD)/stray_cell/final.v
	@if $(call CLASSIFY_CELLS,$(CLASSIFY_BAD)/stray_cell,$(CLASSIFY_SIGNOFF),$(CLASSIFY_BAD)/stray_cell/out) \
	  > $(CLASSIFY_BAD)/stray_cell.log 2>&1; then echo "stray_cell: the check passed a bad input"; exit 1; fi
	@grep "^FAIL classify: 1 instances that no class takes, such as stray_cell" $(CLASSIFY_BAD)/stray_cell.log \
	  || { echo "stray_cell: failed for another reason, see $(CLASSIFY_BAD)/stray_cell.log"; exit 1; }
