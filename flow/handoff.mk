# Every input is checked before it is used and every view after, and a missing or empty
# one stops the target with a line that names it. To see it fail, point the inputs at an
# empty folder and the views at a scratch one:
#   mkdir -p build/handoff/empty
#   make handoff HANDOFF_FLOW=build/handoff/empty HANDOFF=build/handoff/bad
# which stops at the first view with "handoff: no view build/handoff/empty/iqc_group/final.gds".
HANDOFF ?= build/handoff
HANDOFF_FLOW ?= build/flow
HANDOFF_SIGNOFF ?= build/signoff

HANDOFF_GROUP := $(HANDOFF)/iqc_group
HANDOFF_TOP := $(HANDOFF)/iqc_top

HANDOFF_PARTITION ?= iqc_group
HANDOFF_TOP_GDS ?= $(HANDOFF_FLOW)/iqc_top/final.gds

HANDOFF_LAYOUT_group = $(HANDOFF_FLOW)/$(HANDOFF_PARTITION)
HANDOFF_SIGNOFF_group = $(HANDOFF_SIGNOFF)/$(HANDOFF_PARTITION)

HANDOFF_LAYOUT_top = $(HANDOFF_FLOW)/iqc_top
HANDOFF_SIGNOFF_top = $(HANDOFF_SIGNOFF)/iqc_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

GROUP_HANDOFF_VIEWS := $(addprefix $(HANDOFF_GROUP)/,iqc_group.gds iqc_group.lef iqc_group.v \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),iqc_group_$(mode)_$(corner).lib)) \
  iqc_group_SS.spef iqc_group_FF.spef iqc_group_budget.tcl \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),iqc_group_$(mode)_$(corner).sdc)))
TOP_HANDOFF_VIEWS := $(addprefix $(HANDOFF_TOP)/,iqc_top.gds iqc_top.lef iqc_top.v iqc_top.odb iqc_top.def \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),iqc_top_$(mode)_$(corner).lib)) \
  $(foreach corner,$(HANDOFF_CORNERS),iqc_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),iqc_top_$(mode)_$(corner).sdc)))
HANDOFF_VIEWS := $(GROUP_HANDOFF_VIEWS) $(TOP_HANDOFF_VIEWS)

.PHONY: handoff handoff-views

handoff:
	@mkdir -p $(HANDOFF)/logs
	@rm -f $(HANDOFF)/times.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-views || exit 1; \
	echo "total $$(( $$(date +%s) - start )) s" >> $(HANDOFF)/times.txt
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ ! -s $$view ]; then echo "handoff: view $$view missing or empty"; missing=1; fi; \
	done; \
	exit $$missing
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF), times in $(HANDOFF)/times.txt"

handoff-views: $(HANDOFF_VIEWS)

# $(1) input files, $(2) command that writes $@ from them
define handoff_view
@mkdir -p $(@D) $(HANDOFF)/logs
@for input in $(1); do \
  if [ ! -s $$input ]; then echo "handoff: no view $$input"; exit 1; fi; \
done
@start=$$(date +%s); \
$(2) || exit 1; \
echo "$(patsubst $(HANDOFF)/%,%,$@) $$(( $$(date +%s) - start )) s" >> $(HANDOFF)/times.txt
@[ -s $@ ] || { echo "handoff: $@ was written empty"; rm -f $@; exit 1; }
endef

# $(1) level, $(2) corner, $(3) constraints, $(4) views to write. Each corner gets a
# session of its own, because a second corner loaded beside the first gives the fast
# view the slow delays.
define handoff_timing
{ FLOW_LEVEL=$(1) FLOW_OUT=$(HANDOFF)/work/$(basename $(@F)) FLOW_PARTITION=$(HANDOFF_LAYOUT_group) \
  HANDOFF_DB=$(HANDOFF_LAYOUT_$(1))/final.odb HANDOFF_SDC=$(3) HANDOFF_CORNER=$(2) \
  $(4) \
  $(PNR_RUN) flow/handoff_views.tcl > $(HANDOFF)/logs/$(basename $(@F)).log 2>&1 \
  || { grep -E "^(Error|\[ERROR)" $(HANDOFF)/logs/$(basename $(@F)).log | tail -5; \
       echo "handoff: $@ failed (see $(HANDOFF)/logs/$(basename $(@F)).log)"; rm -f $@; exit 1; }; }
endef

# partition
$(HANDOFF_GROUP)/iqc_group.gds: FORCE
	$(call handoff_view,$(HANDOFF_LAYOUT_group)/final.gds,cp $(HANDOFF_LAYOUT_group)/final.gds $@)

$(HANDOFF_GROUP)/iqc_group.lef: FORCE
	$(call handoff_view,$(HANDOFF_LAYOUT_group)/iqc_group.lef,cp $(HANDOFF_LAYOUT_group)/iqc_group.lef $@)

$(HANDOFF_GROUP)/iqc_group.v: FORCE
	$(call handoff_view,$(HANDOFF_SIGNOFF_group)/layout/final.v,cp $(HANDOFF_SIGNOFF_group)/layout/final.v $@)

$(HANDOFF_GROUP)/iqc_group_%.spef: FORCE
	$(call handoff_view,$(HANDOFF_SIGNOFF_group)/parasitics/$*.spef,cp $(HANDOFF_SIGNOFF_group)/parasitics/$*.spef $@)

# the flow writes the functional views, and the shift views are written here
$(HANDOFF_GROUP)/iqc_group_func_%.lib: FORCE
	$(call handoff_view,$(HANDOFF_LAYOUT_group)/iqc_group_$*.lib,cp $(HANDOFF_LAYOUT_group)/iqc_group_$*.lib $@)

$(HANDOFF_GROUP)/iqc_group_shift_%.lib: FORCE
	$(call handoff_view,$(HANDOFF_LAYOUT_group)/final.odb constraints/iqc_group_shift.sdc,\
	  $(call handoff_timing,group,$*,constraints/iqc_group_shift.sdc,HANDOFF_LIB=$@))

$(HANDOFF_GROUP)/%: constraints/% FORCE
	$(call handoff_view,$<,cp $< $@)

# top
$(HANDOFF_TOP)/iqc_top.gds: FORCE
	$(call handoff_view,$(HANDOFF_TOP_GDS) $(HANDOFF_LAYOUT_group)/final.gds,\
	  { $(KLAYOUT) -zz -r scripts/handoff_gds_check.py -rd top_gds=$(HANDOFF_TOP_GDS) \
	      -rd block_gds=$(HANDOFF_LAYOUT_group)/final.gds -rd block=iqc_group > $(HANDOFF)/logs/iqc_top_gds.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(HANDOFF)/logs/iqc_top_gds.log; \
	    [ $$status -eq 0 ] || { echo "handoff: $@ failed (see $(HANDOFF)/logs/iqc_top_gds.log)"; exit 1; }; } && \
	  cp $(HANDOFF_TOP_GDS) $@)

$(HANDOFF_TOP)/iqc_top.v: FORCE
	$(call handoff_view,$(HANDOFF_SIGNOFF_top)/layout/final.v,cp $(HANDOFF_SIGNOFF_top)/layout/final.v $@)

$(HANDOFF_TOP)/iqc_top.odb $(HANDOFF_TOP)/iqc_top.def: $(HANDOFF_TOP)/iqc_top.%: FORCE
	$(call handoff_view,$(HANDOFF_SIGNOFF_top)/layout/final.$*,cp $(HANDOFF_SIGNOFF_top)/layout/final.$* $@)

$(HANDOFF_TOP)/iqc_top_%.spef: FORCE
	$(call handoff_view,$(HANDOFF_SIGNOFF_top)/parasitics/$*.spef,cp $(HANDOFF_SIGNOFF_top)/parasitics/$*.spef $@)

# each corner and mode reads the partition view of the same corner and mode
define handoff_top_timing
$(HANDOFF_TOP)/iqc_top_$(1)_$(2).lib: $(HANDOFF_GROUP)/iqc_group_$(1)_$(2).lib FORCE
	$$(call handoff_view,$(HANDOFF_LAYOUT_top)/final.odb $(HANDOFF_LAYOUT_group)/iqc_group.lef constraints/iqc_top_$(1).sdc,\
	  $$(call handoff_timing,top,$(2),constraints/iqc_top_$(1).sdc,HANDOFF_PARTITION_LIB=$(HANDOFF_GROUP)/iqc_group_$(1)_$(2).lib HANDOFF_LIB=$$@))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_timing,$(mode),$(corner)))))

# the flow writes no abstract of the top
$(HANDOFF_TOP)/iqc_top.lef: FORCE
	$(call handoff_view,$(HANDOFF_LAYOUT_top)/final.odb $(HANDOFF_LAYOUT_group)/iqc_group.lef,\
	  $(call handoff_timing,top,SS,,HANDOFF_LEF=$@))

# Constraints are delivered for each mode and corner as plain SDC, with every port delay
# resolved to a number on the final layout, and each file is then read in a fresh session
# that loads only delivered views and the kit. $(1) level, $(2) mode, $(3) corner.
HANDOFF_DIR_group := $(HANDOFF_GROUP)
HANDOFF_DIR_top := $(HANDOFF_TOP)
# the kit has one set of extraction rules, so the partition's SS parasitics serve TT
HANDOFF_SPEF_CORNER_group_TT := SS
handoff_partition_lib = $(if $(filter top,$(1)),HANDOFF_PARTITION_LIB=$(HANDOFF_GROUP)/iqc_group_$(2)_$(3).lib)
handoff_spef = $(HANDOFF_DIR_$(1))/iqc_$(1)_$(or $(HANDOFF_SPEF_CORNER_$(1)_$(2)),$(2)).spef

define handoff_sdc
$(HANDOFF_DIR_$(1))/iqc_$(1)_$(2)_$(3).sdc: $(HANDOFF_DIR_$(1))/iqc_$(1).v $(call handoff_spef,$(1),$(3)) \
  $(if $(filter top,$(1)),$(HANDOFF_GROUP)/iqc_group.lef $(HANDOFF_GROUP)/iqc_group_$(2)_$(3).lib) FORCE
	$$(call handoff_view,$(HANDOFF_LAYOUT_$(1))/final.odb $(HANDOFF_SIGNOFF_$(1))/parasitics/$(3).spef constraints/iqc_$(1)_$(2).sdc,\
	  { FLOW_LEVEL=$(1) FLOW_OUT=$(HANDOFF)/work/iqc_$(1)_$(2)_$(3) FLOW_PARTITION=$(HANDOFF_LAYOUT_group) \
	      HANDOFF_DB=$(HANDOFF_LAYOUT_$(1))/final.odb HANDOFF_SPEF=$(HANDOFF_SIGNOFF_$(1))/parasitics/$(3).spef \
	      HANDOFF_SDC=constraints/iqc_$(1)_$(2).sdc HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	      HANDOFF_PORTS=$(HANDOFF)/work/iqc_$(1)_$(2)_$(3)/flow_ports.txt HANDOFF_OUT_SDC=$$@ $(call handoff_partition_lib,$(1),$(2),$(3)) \
	      $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF)/logs/iqc_$(1)_$(2)_$(3)_sdc.log 2>&1 \
	    || { grep -E "^(Error|\[ERROR)" $(HANDOFF)/logs/iqc_$(1)_$(2)_$(3)_sdc.log | tail -5; \
	         echo "handoff: $$@ failed (see $(HANDOFF)/logs/iqc_$(1)_$(2)_$(3)_sdc.log)"; rm -f $$@; exit 1; }; } && \
	  { $$(call handoff_sdc_check,$(1),$(2),$(3),$$@,$(HANDOFF)/work/iqc_$(1)_$(2)_$(3)/flow_ports.txt,$(HANDOFF)/work/check_iqc_$(1)_$(2)_$(3)) \
	    || { rm -f $$@; exit 1; }; })
endef

# $(1) level, $(2) mode, $(3) corner, $(4) SDC, $(5) the flow's port slacks, $(6) work folder
define handoff_sdc_check
mkdir -p $(6); FLOW_LEVEL=$(1) FLOW_OUT=$(6) FLOW_PARTITION=$(HANDOFF_GROUP) \
  HANDOFF_SDC=$(4) HANDOFF_NETLIST=$(HANDOFF_DIR_$(1))/iqc_$(1).v HANDOFF_SPEF=$(call handoff_spef,$(1),$(3)) \
  HANDOFF_CORNER=$(3) HANDOFF_PORTS=$(5) $(call handoff_partition_lib,$(1),$(2),$(3)) \
  $(PNR_RUN) flow/handoff_sdc_check.tcl > $(6)/check.log 2>&1; \
status=$$?; grep -E "^(PASS|FAIL|Error|\[(WARNING|ERROR))" $(6)/check.log | tail -12; \
[ $$status -eq 0 ] && grep -q "^PASS sdc" $(6)/check.log
endef

$(foreach level,group top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# Each case in tests/cases/handoff/ breaks the plain-SDC rule in one way, and its first line
# gives the failure that the check must report. A file that does not exist must fail too.
# The cases are read against the partition's delivered views, so run make handoff first.
HANDOFF_SDC_CASES := $(sort $(wildcard tests/cases/handoff/*.sdc)) tests/cases/handoff/absent.sdc

.PHONY: handoff-sdc-bad handoff-sdc-check
handoff-sdc-bad:
	@for case in $(HANDOFF_SDC_CASES); do \
	  name=$$(basename $$case .sdc); work=$(HANDOFF)/work/case_$$name; \
	  expect=$$(sed -n 's/^# expect: //p' $$case 2>/dev/null); expect=$${expect:-no file}; \
	  if { $(call handoff_sdc_check,group,func,SS,$$case,$(HANDOFF)/work/iqc_group_func_SS/flow_ports.txt,$$work); } > /dev/null; then \
	    echo "$$name: the check passed a bad input"; exit 1; \
	  fi; \
	  if ! grep "^FAIL sdc" $$work/check.log | grep -qF "$$expect"; then \
	    echo "$$name: the check did not report $$expect, see $$work/check.log"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep "^FAIL sdc" $$work/check.log)"; \
	done

# one SDC against the delivered views, for example a constraint file of an earlier release:
#   make handoff-sdc-check SDC=FILE SDC_LEVEL=group SDC_MODE=func SDC_CORNER=SS
SDC_LEVEL ?= group
SDC_MODE ?= func
SDC_CORNER ?= SS
handoff-sdc-check:
	@$(call handoff_sdc_check,$(SDC_LEVEL),$(SDC_MODE),$(SDC_CORNER),$(SDC),$(HANDOFF)/work/iqc_$(SDC_LEVEL)_$(SDC_MODE)_$(SDC_CORNER)/flow_ports.txt,$(HANDOFF)/work/check_$(notdir $(basename $(SDC))))
