# Budget figures: the partition's output times against its mean register clock (the
# minimum output budgets are set from them), and the flow's budget constraints against the
# port budget check on one routed top, port by port.
BUDGETS := build/budgets
BUDGET_PARTITION_SIGNOFF ?= build/signoff/iqc_group
BUDGET_TOP_DB ?= $(TOP)/final.odb
BUDGET_CHECK ?= $(OWN)/budgets
# a budget file other than the committed one, as the check on an older layout read it
BUDGET_SOURCE ?=

.PHONY: partition-output-times budget-compare budget-compare-bad

partition-output-times:
	@mkdir -p $(BUDGETS)
	@for corner in FF SS; do \
	  PART_MODE=func PART_CORNER=$$corner PART_SIGNOFF=$(BUDGET_PARTITION_SIGNOFF) PART_REPORT=$(BUDGETS)/outputs_func_$$corner.rpt \
	    $(OWN_STA) scripts/partition_output_times.tcl > $(BUDGETS)/outputs_func_$$corner.log 2>&1 || { grep -E "^(FAIL|Error)" $(BUDGETS)/outputs_func_$$corner.log; exit 1; }; \
	  grep "^mean" $(BUDGETS)/outputs_func_$$corner.log; \
	done

$(BUDGETS)/flow_budgets.rpt: FORCE
	@mkdir -p $(BUDGETS)
	COMPARE_DB=$(BUDGET_TOP_DB) $(if $(BUDGET_SOURCE),COMPARE_BUDGET_FILE=$(BUDGET_SOURCE)) COMPARE_REPORT=$@ FLOW_LEVEL=top FLOW_OUT=$(BUDGETS) FLOW_PARTITION=$(GROUP) FLOW_SDC=$(TOP_SDC) \
	  $(PNR_RUN) scripts/budget_compare.tcl > $(BUDGETS)/flow_budgets.log 2>&1 || { tail -5 $(BUDGETS)/flow_budgets.log; rm -f $@; exit 1; }

budget-compare: $(BUDGETS)/flow_budgets.rpt
	python3 scripts/budget_compare.py $< $(BUDGET_CHECK) > $(BUDGETS)/compare.txt
	@cat $(BUDGETS)/compare.txt

# the check's reports with one port left out
budget-compare-bad: $(BUDGETS)/flow_budgets.rpt
	@rm -rf $(BUDGETS)/bad && mkdir -p $(BUDGETS)/bad
	@for run in func-SS func-FF shift-SS shift-FF; do cp $(BUDGET_CHECK)/$$run.rpt $(BUDGETS)/bad/ || exit 1; done
	@sed -i '2s/^\(\S*\) \+\S*/\1 no_such_port/' $(BUDGETS)/bad/func-FF.rpt
	@if python3 scripts/budget_compare.py $< $(BUDGETS)/bad > $(BUDGETS)/bad/compare.txt 2>&1; then \
	  echo "$@: the comparison passed a bad input"; exit 1; fi
	@grep -q "^FAIL budget compare: no flow slack" $(BUDGETS)/bad/compare.txt || { cat $(BUDGETS)/bad/compare.txt; exit 1; }
	@echo "$@: failed as expected: $$(cat $(BUDGETS)/bad/compare.txt)"
