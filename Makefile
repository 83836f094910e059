# SYNTH_RUN LEVEL OUT_DIR writes OUT_DIR/synth.v, PNR_RUN SCRIPT runs one flow script
include tools/tools.mk
OPENROAD ?= openroad

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
export FLOW_HOME FLOW_THREADS

OUT := build/flow
GROUP := $(OUT)/iqc_group
TOP := $(OUT)/iqc_top
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
KLAYOUT ?= klayout
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(PLATFORM_LEF)/$(macro).lef)

RTL := $(sort $(wildcard rtl/*.sv))
TOOL_FILES := $(sort $(wildcard tools/*.tcl tools/*.mk))
GROUP_SDC := constraints/iqc_group_func.sdc
TOP_SDC := constraints/iqc_top_func.sdc
# the top's budget constraints are the layout's alone, so they start no synthesis
BUDGET_CONSTRAINTS := constraints/iqc_top_budgets.tcl
CONSTRAINTS := $(filter-out $(BUDGET_CONSTRAINTS),$(sort $(wildcard constraints/*)))
COMMON := flow/settings_common.tcl
GROUP_SETTINGS := $(COMMON) flow/settings_group.tcl
TOP_SETTINGS := $(COMMON) flow/settings_top.tcl tools/repair_hook.tcl
SCAN := flow/scan_procs.tcl

.DELETE_ON_ERROR:
.PHONY: FORCE all synth-group synth-top floorplan-group place-group cts-group route-group final-group abstract-group \
  floorplan-top place-top cts-top route-top final-top signoff-group signoff-top ci-flow floorplan-check floorplan-check-top floorplan-check-bad floorplan-check-bad-top early-group \
  early-top pictures pictures-routed clean-flow

all: final-top

# A stage reruns when the content of its inputs changes. Each key file holds a hash of
# those inputs and of the key before it, and is rewritten only when the hash differs,
# so a touched file or a fresh checkout does not start the flow again. The new hash goes
# to a file of the shell's own, since CI's lanes check the testbench key side by side.
define key_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; cat $$(filter-out FORCE,$$^) | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# $(1) script, $(2) log name
define run_stage
@mkdir -p $(@D)/logs
@echo "$(FLOW_LEVEL) $(2)"
@start=$$(date +%s); \
if ! $(PNR_RUN) flow/$(1).tcl > $(@D)/logs/$(2).log 2>&1; then \
  grep -E "^(Error|\[ERROR)" $(@D)/logs/$(2).log | tail -20; \
  echo "$(FLOW_LEVEL) $(2) failed, see $(@D)/logs/$(2).log"; exit 1; \
fi; \
echo "$(2) $$(( $$(date +%s) - start )) s" >> $(@D)/logs/times.txt
endef

# $(1) macro LEFs, $(2) drawn cells; the fakeram macros have no layout in the kit and stay empty
define stream_gds
@echo "$(FLOW_LEVEL) gds"
@start=$$(date +%s); \
if ! $(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(@D)/final.def -rd gds=$@ \
  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd empty='fakeram.*' \
  -rd lefs="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(1)" -rd cells="$(2)" > $(@D)/logs/gds.log 2>&1; then \
  tail -5 $(@D)/logs/gds.log; rm -f $@; exit 1; \
fi; \
echo "gds $$(( $$(date +%s) - start )) s" >> $(@D)/logs/times.txt
endef

$(GROUP)/%: export FLOW_LEVEL := group
$(GROUP)/%: export FLOW_OUT := $(GROUP)
$(GROUP)/%: export FLOW_NETLIST := $(GROUP)/synth.v
$(GROUP)/%: export FLOW_SDC := $(GROUP_SDC)
$(TOP)/%: export FLOW_LEVEL := top
$(TOP)/%: export FLOW_OUT := $(TOP)
$(TOP)/%: export FLOW_NETLIST := $(TOP)/synth.v
$(TOP)/%: export FLOW_SDC := $(TOP_SDC)
$(TOP)/%: export FLOW_PARTITION := $(GROUP)

# The testbench is locked, so the tests added since stand in patches/tb.patch, which is
# applied to a copy that the sign-off runs and the bench checks read.
TB_SRC := build/src
TESTBENCH := $(TB_SRC)/tb/iqc_tb.sv
$(eval $(call key_rule,$(TB_SRC)/tb.key,$(sort $(wildcard tb/*.sv tb/*/*.sv)) patches/tb.patch))

$(TESTBENCH): $(TB_SRC)/tb.key
	rm -rf $(TB_SRC)/tb
	mkdir -p $(TB_SRC)
	cp -r tb $(TB_SRC)/
	patch -s -p1 -d $(TB_SRC) --no-backup-if-mismatch < patches/tb.patch

.PHONY: testbench
testbench: $(TESTBENCH)

# synthesis
$(eval $(call key_rule,$(GROUP)/synth.key,$(RTL) $(CONSTRAINTS) $(TOOL_FILES)))
$(eval $(call key_rule,$(TOP)/synth.key,$(RTL) $(CONSTRAINTS) $(TOOL_FILES)))

$(GROUP)/synth.v: $(GROUP)/synth.key
	@mkdir -p $(@D)/logs
	$(SYNTH_RUN) iqc_group $(@D) > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }

$(TOP)/synth.v: $(TOP)/synth.key
	@mkdir -p $(@D)/logs
	$(SYNTH_RUN) iqc_top $(@D) > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }

# partition
$(eval $(call key_rule,$(GROUP)/1_floorplan.key,$(GROUP)/synth.v $(CONSTRAINTS) $(GROUP_SETTINGS) flow/floorplan_group.tcl))
$(eval $(call key_rule,$(GROUP)/2_scan_swap.key,$(GROUP)/1_floorplan.key $(GROUP_SETTINGS) $(SCAN) flow/scan_swap.tcl))
$(eval $(call key_rule,$(GROUP)/3_pdn.key,$(GROUP)/2_scan_swap.key $(GROUP_SETTINGS) flow/pdn_group.tcl))
$(eval $(call key_rule,$(GROUP)/4_scan_stitch.key,$(GROUP)/3_pdn.key $(GROUP_SETTINGS) $(SCAN) flow/scan_stitch.tcl))
$(eval $(call key_rule,$(GROUP)/5_place.key,$(GROUP)/4_scan_stitch.key $(CONSTRAINTS) $(GROUP_SETTINGS) flow/place.tcl))
$(eval $(call key_rule,$(GROUP)/6_cts.key,$(GROUP)/5_place.key $(CONSTRAINTS) $(GROUP_SETTINGS) flow/cts_group.tcl))
$(eval $(call key_rule,$(GROUP)/8_route.key,$(GROUP)/6_cts.key $(CONSTRAINTS) $(GROUP_SETTINGS) flow/route.tcl))
$(eval $(call key_rule,$(GROUP)/9_eco.key,$(GROUP)/8_route.key $(CONSTRAINTS) $(GROUP_SETTINGS) flow/recover.tcl tools/repair_hook.tcl flow/eco.tcl))
$(eval $(call key_rule,$(GROUP)/final.key,$(GROUP)/9_eco.key $(CONSTRAINTS) $(GROUP_SETTINGS) flow/finish.tcl))
$(eval $(call key_rule,$(GROUP)/gds.key,$(GROUP)/final.key flow/gds_merge.py))
$(eval $(call key_rule,$(GROUP)/abstract.key,$(GROUP)/final.key $(CONSTRAINTS) $(GROUP_SETTINGS) flow/abstract.tcl))

$(GROUP)/1_floorplan.odb: $(GROUP)/1_floorplan.key $(GROUP)/synth.v
	$(call run_stage,floorplan_group,1_floorplan)
$(GROUP)/2_scan_swap.odb: $(GROUP)/2_scan_swap.key $(GROUP)/1_floorplan.odb
	$(call run_stage,scan_swap,2_scan_swap)
$(GROUP)/3_pdn.odb: $(GROUP)/3_pdn.key $(GROUP)/2_scan_swap.odb
	$(call run_stage,pdn_group,3_pdn)
$(GROUP)/4_scan_stitch.odb: $(GROUP)/4_scan_stitch.key $(GROUP)/3_pdn.odb
	$(call run_stage,scan_stitch,4_scan_stitch)
$(GROUP)/5_place.odb: $(GROUP)/5_place.key $(GROUP)/4_scan_stitch.odb
	$(call run_stage,place,5_place)
$(GROUP)/6_cts.odb: $(GROUP)/6_cts.key $(GROUP)/5_place.odb
	$(call run_stage,cts_group,6_cts)
$(GROUP)/8_route.odb: $(GROUP)/8_route.key $(GROUP)/6_cts.odb
	$(call run_stage,route,8_route)
$(GROUP)/9_eco.odb: $(GROUP)/9_eco.key $(GROUP)/8_route.odb
	$(call run_stage,eco,9_eco)
$(GROUP)/final.odb: $(GROUP)/final.key $(GROUP)/9_eco.odb
	$(call run_stage,finish,final)
$(GROUP)/final.gds: $(GROUP)/gds.key $(GROUP)/final.odb
	$(call stream_gds,$(MACRO_LEFS),$(CELL_GDS))

# one session per corner, so that each view holds its own corner's delays
$(GROUP)/iqc_group_%.lib: $(GROUP)/abstract.key $(GROUP)/final.odb
	$(call run_stage,abstract,abstract_$*)
$(GROUP)/iqc_group_%.lib: export FLOW_CORNER = $*
$(GROUP)/iqc_group.lef: $(GROUP)/iqc_group_SS.lib

# top
$(eval $(call key_rule,$(TOP)/1_floorplan.key,$(TOP)/synth.v $(GROUP)/abstract.key $(CONSTRAINTS) $(TOP_SETTINGS) flow/floorplan_top.tcl))
$(eval $(call key_rule,$(TOP)/2_scan_swap.key,$(TOP)/1_floorplan.key $(TOP_SETTINGS) $(SCAN) flow/scan_swap.tcl))
$(eval $(call key_rule,$(TOP)/3_pdn.key,$(TOP)/2_scan_swap.key $(TOP_SETTINGS) flow/pdn_top.tcl))
$(eval $(call key_rule,$(TOP)/4_scan_stitch.key,$(TOP)/3_pdn.key $(TOP_SETTINGS) $(SCAN) flow/scan_stitch.tcl))
$(eval $(call key_rule,$(TOP)/5_place.key,$(TOP)/4_scan_stitch.key $(CONSTRAINTS) $(TOP_SETTINGS) flow/place.tcl flow/place_top.tcl))
$(eval $(call key_rule,$(TOP)/6_cts.key,$(TOP)/5_place.key $(CONSTRAINTS) $(BUDGET_CONSTRAINTS) $(TOP_SETTINGS) $(SCAN) flow/scan_order.tcl flow/spares.tcl flow/cts_top.tcl))
$(eval $(call key_rule,$(TOP)/8_route.key,$(TOP)/6_cts.key $(CONSTRAINTS) $(BUDGET_CONSTRAINTS) $(TOP_SETTINGS) $(SCAN) flow/scan_order.tcl flow/recover.tcl flow/route.tcl))
$(eval $(call key_rule,$(TOP)/9_eco.key,$(TOP)/8_route.key $(CONSTRAINTS) $(BUDGET_CONSTRAINTS) $(TOP_SETTINGS) flow/recover.tcl flow/eco.tcl))
$(eval $(call key_rule,$(TOP)/final.key,$(TOP)/9_eco.key $(CONSTRAINTS) $(BUDGET_CONSTRAINTS) $(TOP_SETTINGS) flow/finish.tcl))
$(eval $(call key_rule,$(TOP)/gds.key,$(TOP)/final.key $(GROUP)/gds.key flow/gds_merge.py))

GROUP_VIEWS := $(GROUP)/iqc_group.lef $(GROUP)/iqc_group_SS.lib $(GROUP)/iqc_group_FF.lib $(GROUP)/iqc_group_TT.lib

$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.key $(TOP)/synth.v $(GROUP_VIEWS)
	$(call run_stage,floorplan_top,1_floorplan)
$(TOP)/2_scan_swap.odb: $(TOP)/2_scan_swap.key $(TOP)/1_floorplan.odb
	$(call run_stage,scan_swap,2_scan_swap)
$(TOP)/3_pdn.odb: $(TOP)/3_pdn.key $(TOP)/2_scan_swap.odb
	$(call run_stage,pdn_top,3_pdn)
$(TOP)/4_scan_stitch.odb: $(TOP)/4_scan_stitch.key $(TOP)/3_pdn.odb
	$(call run_stage,scan_stitch,4_scan_stitch)
$(TOP)/5_place.odb: $(TOP)/5_place.key $(TOP)/4_scan_stitch.odb
	$(call run_stage,place_top,5_place)
$(TOP)/6_cts.odb: $(TOP)/6_cts.key $(TOP)/5_place.odb
	$(call run_stage,cts_top,6_cts)
$(TOP)/8_route.odb: $(TOP)/8_route.key $(TOP)/6_cts.odb
	$(call run_stage,route,8_route)
$(TOP)/9_eco.odb: $(TOP)/9_eco.key $(TOP)/8_route.odb
	$(call run_stage,eco,9_eco)
$(TOP)/final.odb: $(TOP)/final.key $(TOP)/9_eco.odb
	$(call run_stage,finish,final)
# the partitions come in from their own layout, mirrored as the DEF places them
$(TOP)/final.gds: $(TOP)/gds.key $(TOP)/final.odb $(GROUP)/final.gds
	$(call stream_gds,$(GROUP)/iqc_group.lef $(MACRO_LEFS),$(CELL_GDS) $(GROUP)/final.gds)

synth-group: $(GROUP)/synth.v
synth-top: $(TOP)/synth.v
floorplan-group: $(GROUP)/3_pdn.odb
place-group: $(GROUP)/5_place.odb
cts-group: $(GROUP)/6_cts.odb
route-group: $(GROUP)/8_route.odb
final-group: $(GROUP)/final.gds $(GROUP_VIEWS)
abstract-group: $(GROUP_VIEWS)
floorplan-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/5_place.odb
cts-top: $(TOP)/6_cts.odb
route-top: $(TOP)/8_route.odb
final-top: $(TOP)/final.gds

# checks
ci-flow: place-group
	$(MAKE) floorplan-check floorplan-check-bad

floorplan-check: $(GROUP)/5_place.odb
	@FLOW_LEVEL=group FLOW_OUT=$(GROUP) $(PNR_RUN) scripts/check_floorplan.tcl > $(GROUP)/logs/floorplan_check.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|floorplan check|Error)" $(GROUP)/logs/floorplan_check.log; exit $$status

floorplan-check-top: $(TOP)/5_place.odb
	@FLOW_LEVEL=top FLOW_OUT=$(TOP) FLOW_PARTITION=$(GROUP) $(PNR_RUN) scripts/check_floorplan.tcl > $(TOP)/logs/floorplan_check.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|floorplan check|Error)" $(TOP)/logs/floorplan_check.log; exit $$status

# Each case breaks one rule of the placed partition or its settings, and the check whose
# name starts the file name must fail on it.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan/*.tcl))

floorplan-check-bad: $(GROUP)/5_place.odb
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); check=$${name%%-*}; log=$(GROUP)/logs/case_$$name.log; \
	  if FLOORPLAN_CASE=$$case FLOW_LEVEL=group FLOW_OUT=$(GROUP) $(PNR_RUN) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$name: the check passed a bad input"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL $$check " $$log; then \
	    echo "$$name: $$check did not fail, see $$log"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep "^FAIL $$check " $$log)"; \
	done

# the same for the placed top, whose cases break the band's own rules
FLOORPLAN_TOP_CASES := $(sort $(wildcard tests/cases/floorplan_top/*.tcl))

floorplan-check-bad-top: $(TOP)/5_place.odb
	@for case in $(FLOORPLAN_TOP_CASES); do \
	  name=$$(basename $$case .tcl); check=$${name%%-*}; log=$(TOP)/logs/case_$$name.log; \
	  if FLOORPLAN_CASE=$$case FLOW_LEVEL=top FLOW_OUT=$(TOP) FLOW_PARTITION=$(GROUP) $(PNR_RUN) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$name: the check passed a bad input"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL $$check " $$log; then \
	    echo "$$name: $$check did not fail, see $$log"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep "^FAIL $$check " $$log)"; \
	done

# whole sign-off of each level, on the final layout; SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff-group: $(GROUP)/final.gds $(GROUP_VIEWS) $(TESTBENCH)
	signoff run signoff/iqc_group.toml $(SIGNOFF_ARGS)

signoff-top: $(TOP)/final.gds $(TESTBENCH)
	signoff run signoff/iqc_top.toml $(SIGNOFF_ARGS)

early-group: $(GROUP)/5_place.odb
	signoff run signoff/iqc_group.toml --early $(GROUP)/placed.def

early-top: $(TOP)/5_place.odb
	signoff run signoff/iqc_top.toml --early $(TOP)/placed.def

# pictures
$(OUT)/%.png: $(OUT)/%/5_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(OUT)/$*/placed.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 \
	  PICTURE_LEFS="$(MACRO_LEFS) $(wildcard $(GROUP)/iqc_group.lef)" \
	  $(OPENROAD) -exit flow/picture.tcl > $(OUT)/$*/logs/picture.log 2>&1

pictures: $(OUT)/iqc_group.png $(OUT)/iqc_top.png

# routed top, whole and its band, from this flow or another run's folder (PICTURE_FLOW)
# The pictures are cut to a palette of 64 colours, which keeps them small enough to commit.
PICTURE_FLOW ?= $(OUT)
PICTURE_OUT ?= $(OUT)
MAGICK ?= magick
ROUTED_PICTURES := $(PICTURE_OUT)/iqc_top_route_full.png $(PICTURE_OUT)/iqc_top_route_band.png

$(ROUTED_PICTURES) &: $(PICTURE_FLOW)/iqc_top/final.odb $(PICTURE_FLOW)/iqc_group/iqc_group.lef flow/picture_routed.tcl
	@mkdir -p $(PICTURE_OUT)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_FLOW)/iqc_top/final.def \
	  PICTURE_LEFS="$(MACRO_LEFS) $(PICTURE_FLOW)/iqc_group/iqc_group.lef" \
	  PICTURE_FULL=$(PICTURE_OUT)/iqc_top_route_full.png PICTURE_FULL_HEIGHT=1600 \
	  PICTURE_BAND=$(PICTURE_OUT)/iqc_top_route_band.png PICTURE_BAND_RESOLUTION=0.05 PICTURE_BAND_MARGIN=4 \
	  $(OPENROAD) -exit flow/picture_routed.tcl > $(PICTURE_OUT)/iqc_top_route_pictures.log 2>&1
	for picture in $(ROUTED_PICTURES); do $(MAGICK) $$picture +dither -colors 64 PNG8:$$picture; done

pictures-routed: $(ROUTED_PICTURES)

clean-flow:
	rm -rf $(OUT)

FORCE:

include flow/checks.mk
include flow/ci.mk
include flow/own.mk
include flow/handoff.mk
include flow/classify.mk
include flow/budgets.mk
