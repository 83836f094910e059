OWN := build/own
OWN_STA ?= sta -no_init -exit
OWN_OPENROAD ?= openroad -no_init -no_splash -exit

# sign-off output folders, each with layout/final.v and parasitics/CORNER.spef
OWN_TOP ?= build/signoff/iqc_top
OWN_GROUP ?= build/signoff/iqc_group
OWN_TOP_DEF ?= $(TOP)/final.def
OWN_GROUP_DEF ?= $(GROUP)/final.def

# targets of the specification
INSERTION_LIMIT_PS := 595
SKEW_LIMIT_PS := 100
SLVT_LIMIT_PCT := 35

FLAT_ENV = FLAT_TOP=$(OWN_TOP) FLAT_GROUP=$(OWN_GROUP) FLAT_WORK=$(OWN)/libs
FLAT_RUNS := func-SS func-FF shift-SS shift-FF
BUDGET_RUNS := func-SS func-FF shift-SS shift-FF

.PHONY: own-checks own-flat own-clock-tree own-port-budgets own-vt-share own-utilization \
  own-vt-share-group own-vt-share-top own-utilization-group own-utilization-top \
  own-checks-bad own-bad-inputs own-bad-flat own-bad-clock-tree own-bad-budget own-bad-vt-share own-bad-utilization \
  $(addprefix own-flat-,$(FLAT_RUNS)) $(addprefix own-port-budgets-,$(BUDGET_RUNS))

# make -k own-checks runs every check past a miss, and -j2 keeps to two sessions
own-checks: own-flat own-clock-tree own-port-budgets own-vt-share own-utilization

# prints the verdict lines of a run and keeps its exit status: $(1) command, $(2) log
define own_run
@mkdir -p $(dir $(2))
@$(1) > $(2) 2>&1; status=$$?; grep -E "^(PASS|FAIL|note|Error)" $(2); \
  if [ $$status -ne 0 ]; then echo "$@ failed, see $(2)"; fi; exit $$status
endef

# flat setup and hold, one session for each mode and corner
own-flat: $(addprefix own-flat-,$(FLAT_RUNS))

$(addprefix own-flat-,$(FLAT_RUNS)): own-flat-%:
	$(call own_run,$(FLAT_ENV) FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_REPORT=$(OWN)/flat/$* $(OWN_STA) scripts/flat_timing.tcl,$(OWN)/flat/$*.log)

own-clock-tree:
	$(call own_run,$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=SS CLOCK_REPORT=$(OWN)/clock_tree/clock_tree.rpt \
	  INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
	  $(OWN_STA) scripts/clock_tree.tcl,$(OWN)/clock_tree/clock_tree.log)

# maximum at the slow corner, minimum at the fast one
own-port-budgets: $(addprefix own-port-budgets-,$(BUDGET_RUNS))

$(addprefix own-port-budgets-,$(BUDGET_RUNS)): own-port-budgets-%:
	$(call own_run,$(FLAT_ENV) FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  BUDGET_FILE=constraints/iqc_group_budget.tcl BUDGET_REPORT=$(OWN)/budgets/$*.rpt \
	  $(OWN_STA) scripts/port_budgets.tcl,$(OWN)/budgets/$*.log)

LEVEL_ENV_group = LEVEL_NAME=iqc_group LEVEL_DEF=$(OWN_GROUP_DEF) LEVEL_LEFS= LEVEL_SYNTH=$(GROUP)/synth.v
LEVEL_ENV_top = LEVEL_NAME=iqc_top LEVEL_DEF=$(OWN_TOP_DEF) LEVEL_LEFS=$(GROUP)/iqc_group.lef

own-vt-share: own-vt-share-group own-vt-share-top
own-utilization: own-utilization-group own-utilization-top

own-vt-share-group own-vt-share-top: own-vt-share-%:
	$(call own_run,$(LEVEL_ENV_$*) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(OWN_OPENROAD) scripts/vt_share.tcl,$(OWN)/levels/vt_share_$*.log)

own-utilization-group own-utilization-top: own-utilization-%:
	$(call own_run,$(LEVEL_ENV_$*) $(OWN_OPENROAD) scripts/utilization.tcl,$(OWN)/levels/utilization_$*.log)

# Each case breaks one input, and the check must fail on it with the line given.
BAD := $(OWN)/bad

define own_expect_failure
@mkdir -p $(dir $(2))
@if $(1) > $(2) 2>&1; then echo "$@: the check passed a bad input, see $(2)"; exit 1; fi
@grep -q -E "$(3)" $(2) || { echo "$@: the check failed without \"$(3)\", see $(2)"; exit 1; }
@echo "$@: failed as expected: $$(grep -m1 -E "$(3)" $(2))"
endef

own-checks-bad: own-bad-inputs own-bad-flat own-bad-clock-tree own-bad-budget own-bad-vt-share own-bad-utilization

# a sign-off folder without parasitics
own-bad-inputs:
	@rm -rf $(BAD)/no_parasitics
	@mkdir -p $(BAD)/no_parasitics/layout
	@cp $(OWN_TOP)/layout/final.v $(BAD)/no_parasitics/layout/
	$(call own_expect_failure,FLAT_TOP=$(BAD)/no_parasitics FLAT_GROUP=$(OWN_GROUP) FLAT_WORK=$(OWN)/libs FLAT_MODE=func FLAT_CORNER=SS \
	  FLAT_REPORT=$(BAD)/no_parasitics/flat $(OWN_STA) scripts/flat_timing.tcl,$(BAD)/no_parasitics/flat.log,^FAIL inputs: no file .*SS.spef)

# a chain of slow buffers ahead of one register of the top
own-bad-flat:
	@rm -rf $(BAD)/slow_data && mkdir -p $(BAD)/slow_data/layout
	@ln -s $(abspath $(OWN_TOP))/parasitics $(BAD)/slow_data/parasitics
	awk -v where=data -f tests/cases/own/slow_chain.awk $(OWN_TOP)/layout/final.v > $(BAD)/slow_data/layout/final.v
	$(call own_expect_failure,FLAT_TOP=$(BAD)/slow_data FLAT_GROUP=$(OWN_GROUP) FLAT_WORK=$(OWN)/libs FLAT_MODE=func FLAT_CORNER=SS \
	  FLAT_REPORT=$(BAD)/slow_data/flat $(OWN_STA) scripts/flat_timing.tcl,$(BAD)/slow_data/flat.log,^FAIL setup func SS)

# the same chain on the clock of u_group3
own-bad-clock-tree:
	@rm -rf $(BAD)/slow_clock && mkdir -p $(BAD)/slow_clock/layout
	@ln -s $(abspath $(OWN_TOP))/parasitics $(BAD)/slow_clock/parasitics
	awk -v where=clock -f tests/cases/own/slow_chain.awk $(OWN_TOP)/layout/final.v > $(BAD)/slow_clock/layout/final.v
	$(call own_expect_failure,FLAT_TOP=$(BAD)/slow_clock FLAT_GROUP=$(OWN_GROUP) FLAT_WORK=$(OWN)/libs FLAT_MODE=func FLAT_CORNER=SS \
	  CLOCK_REPORT=$(BAD)/slow_clock/clock_tree.rpt INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
	  $(OWN_STA) scripts/clock_tree.tcl,$(BAD)/slow_clock/clock_tree.log,^FAIL (insertion|skew) SS)

# the tone inputs given 100 ps outside instead of 70% of the period
own-bad-budget:
	@mkdir -p $(BAD)/budget
	sed -f tests/cases/own/tone_in_tightened.sed constraints/iqc_group_budget.tcl > $(BAD)/budget/iqc_group_budget.tcl
	@cmp -s constraints/iqc_group_budget.tcl $(BAD)/budget/iqc_group_budget.tcl && { echo "$@: the case changed nothing"; exit 1; } || true
	$(call own_expect_failure,$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=SS BUDGET_FILE=$(BAD)/budget/iqc_group_budget.tcl \
	  BUDGET_REPORT=$(BAD)/budget/func-SS.rpt $(OWN_STA) scripts/port_budgets.tcl,$(BAD)/budget/func-SS.log,^FAIL budget max func SS u_group0: worst tone_in_)

# every logic cell of the partition turned SLVT
own-bad-vt-share:
	@mkdir -p $(BAD)/vt_share
	sed -f tests/cases/own/all_slvt.sed $(OWN_GROUP_DEF) > $(BAD)/vt_share/final.def
	$(call own_expect_failure,$(LEVEL_ENV_group) LEVEL_DEF=$(BAD)/vt_share/final.def SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(OWN_OPENROAD) scripts/vt_share.tcl,$(BAD)/vt_share/vt_share.log,^FAIL vt_share iqc_group)

# every cell of the partition placed twice
own-bad-utilization:
	@mkdir -p $(BAD)/utilization
	awk -f tests/cases/own/cells_twice.awk $(OWN_GROUP_DEF) > $(BAD)/utilization/final.def
	$(call own_expect_failure,$(LEVEL_ENV_group) LEVEL_DEF=$(BAD)/utilization/final.def \
	  $(OWN_OPENROAD) scripts/utilization.tcl,$(BAD)/utilization/utilization.log,^FAIL utilization iqc_group)
