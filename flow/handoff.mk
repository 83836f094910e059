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
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

GROUP_HANDOFF_VIEWS := $(addprefix $(HANDOFF_GROUP)/,iqc_group.gds iqc_group.lef iqc_group.v \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),iqc_group_$(mode)_$(corner).lib)) \
  iqc_group_SS.spef iqc_group_FF.spef iqc_group_func.sdc iqc_group_shift.sdc iqc_group_budget.tcl iqc_crossings.tcl)
TOP_HANDOFF_VIEWS := $(addprefix $(HANDOFF_TOP)/,iqc_top.gds iqc_top.lef iqc_top.v iqc_top.odb iqc_top.def \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),iqc_top_$(mode)_$(corner).lib)) \
  $(foreach corner,$(HANDOFF_CORNERS),iqc_top_$(corner).spef) \
  iqc_top_func.sdc iqc_top_shift.sdc iqc_top_ports.tcl iqc_crossings.tcl)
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
{ FLOW_LEVEL=$(1) FLOW_OUT=$(HANDOFF)/work/$(basename $(@F)) FLOW_PARTITION=$(HANDOFF_FLOW)/iqc_group \
  HANDOFF_DB=$(HANDOFF_FLOW)/iqc_$(1)/final.odb HANDOFF_SDC=$(3) HANDOFF_CORNER=$(2) \
  $(4) \
  $(PNR_RUN) flow/handoff_views.tcl > $(HANDOFF)/logs/$(basename $(@F)).log 2>&1 \
  || { grep -E "^(Error|\[ERROR)" $(HANDOFF)/logs/$(basename $(@F)).log | tail -5; \
       echo "handoff: $@ failed (see $(HANDOFF)/logs/$(basename $(@F)).log)"; rm -f $@; exit 1; }; }
endef

# partition
$(HANDOFF_GROUP)/iqc_group.gds: FORCE
	$(call handoff_view,$(HANDOFF_FLOW)/iqc_group/final.gds,cp $(HANDOFF_FLOW)/iqc_group/final.gds $@)

$(HANDOFF_GROUP)/iqc_group.lef: FORCE
	$(call handoff_view,$(HANDOFF_FLOW)/iqc_group/iqc_group.lef,cp $(HANDOFF_FLOW)/iqc_group/iqc_group.lef $@)

$(HANDOFF_GROUP)/iqc_group.v: FORCE
	$(call handoff_view,$(HANDOFF_SIGNOFF)/iqc_group/layout/final.v,cp $(HANDOFF_SIGNOFF)/iqc_group/layout/final.v $@)

$(HANDOFF_GROUP)/iqc_group_%.spef: FORCE
	$(call handoff_view,$(HANDOFF_SIGNOFF)/iqc_group/parasitics/$*.spef,cp $(HANDOFF_SIGNOFF)/iqc_group/parasitics/$*.spef $@)

# the flow writes the functional views, and the shift views are written here
$(HANDOFF_GROUP)/iqc_group_func_%.lib: FORCE
	$(call handoff_view,$(HANDOFF_FLOW)/iqc_group/iqc_group_$*.lib,cp $(HANDOFF_FLOW)/iqc_group/iqc_group_$*.lib $@)

$(HANDOFF_GROUP)/iqc_group_shift_%.lib: FORCE
	$(call handoff_view,$(HANDOFF_FLOW)/iqc_group/final.odb constraints/iqc_group_shift.sdc,\
	  $(call handoff_timing,group,$*,constraints/iqc_group_shift.sdc,HANDOFF_LIB=$@))

$(HANDOFF_GROUP)/%: constraints/% FORCE
	$(call handoff_view,$<,cp $< $@)

# top
$(HANDOFF_TOP)/iqc_top.gds: FORCE
	$(call handoff_view,$(HANDOFF_FLOW)/iqc_top/final.gds $(HANDOFF_FLOW)/iqc_group/final.gds,\
	  { $(KLAYOUT) -zz -r scripts/handoff_gds_check.py -rd top_gds=$(HANDOFF_FLOW)/iqc_top/final.gds \
	      -rd block_gds=$(HANDOFF_FLOW)/iqc_group/final.gds -rd block=iqc_group > $(HANDOFF)/logs/iqc_top_gds.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(HANDOFF)/logs/iqc_top_gds.log; \
	    [ $$status -eq 0 ] || { echo "handoff: $@ failed (see $(HANDOFF)/logs/iqc_top_gds.log)"; exit 1; }; } && \
	  cp $(HANDOFF_FLOW)/iqc_top/final.gds $@)

$(HANDOFF_TOP)/iqc_top.v: FORCE
	$(call handoff_view,$(HANDOFF_SIGNOFF)/iqc_top/layout/final.v,cp $(HANDOFF_SIGNOFF)/iqc_top/layout/final.v $@)

$(HANDOFF_TOP)/iqc_top.odb $(HANDOFF_TOP)/iqc_top.def: $(HANDOFF_TOP)/iqc_top.%: FORCE
	$(call handoff_view,$(HANDOFF_SIGNOFF)/iqc_top/layout/final.$*,cp $(HANDOFF_SIGNOFF)/iqc_top/layout/final.$* $@)

$(HANDOFF_TOP)/iqc_top_%.spef: FORCE
	$(call handoff_view,$(HANDOFF_SIGNOFF)/iqc_top/parasitics/$*.spef,cp $(HANDOFF_SIGNOFF)/iqc_top/parasitics/$*.spef $@)

# each corner and mode reads the partition view of the same corner and mode
define handoff_top_timing
$(HANDOFF_TOP)/iqc_top_$(1)_$(2).lib: $(HANDOFF_GROUP)/iqc_group_$(1)_$(2).lib FORCE
	$$(call handoff_view,$(HANDOFF_FLOW)/iqc_top/final.odb $(HANDOFF_FLOW)/iqc_group/iqc_group.lef constraints/iqc_top_$(1).sdc,\
	  $$(call handoff_timing,top,$(2),constraints/iqc_top_$(1).sdc,HANDOFF_PARTITION_LIB=$(HANDOFF_GROUP)/iqc_group_$(1)_$(2).lib HANDOFF_LIB=$$@))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_timing,$(mode),$(corner)))))

# the flow writes no abstract of the top
$(HANDOFF_TOP)/iqc_top.lef: FORCE
	$(call handoff_view,$(HANDOFF_FLOW)/iqc_top/final.odb $(HANDOFF_FLOW)/iqc_group/iqc_group.lef,\
	  $(call handoff_timing,top,SS,,HANDOFF_LEF=$@))

$(HANDOFF_TOP)/%: constraints/% FORCE
	$(call handoff_view,$<,cp $< $@)
