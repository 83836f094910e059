# The own checks of a late change to the partition judge the assembled result: the release
# top as built, with the changed partition in all four places. The targets below have no
# prerequisites in the flow, so they never walk the stage keys while a layout or a sign-off
# make is running, and a missing input fails the check that reads it.
ECO_OWN ?= build/own_eco
ECO_CHECKS ?= $(CHECKS)/eco
ECO_GROUP_SIGNOFF ?= build/signoff/iqc_group_eco
# the top is frozen, so its netlist and parasitics come from its release sign-off folder
ECO_TOP_SIGNOFF ?= build/signoff/iqc_top

.PHONY: own-checks-eco own-checks-bad-eco own-levels-eco own-bad-levels-eco own-bad-vt-share-top \
  own-bad-utilization-top scan-shift-eco scan-shift-bad-eco xcheck-netlist-eco xcheck-bad-eco \
  eco-gds-check signoff-top-eco

# Each own.mk target takes its inputs from these variables alone.
ECO_OWN_SETTINGS = OWN=$(ECO_OWN) OWN_TOP=$(ECO_TOP_SIGNOFF) OWN_GROUP=$(ECO_GROUP_SIGNOFF) \
  OWN_TOP_DEF=$(TOP)/final.def OWN_GROUP_DEF=$(ECO_PARTITION)/final.def \
  LEVEL_ENV_group="LEVEL_NAME=iqc_group LEVEL_DEF=$(ECO_PARTITION)/final.def LEVEL_LEFS= LEVEL_SYNTH=$(ECO_PARTITION)/synth.v" \
  LEVEL_ENV_top="LEVEL_NAME=iqc_top LEVEL_DEF=$(TOP)/final.def LEVEL_LEFS=$(ECO_PARTITION)/iqc_group.lef"

# make -k -j2 own-checks-eco keeps to two timing sessions
own-checks-eco: own-levels-eco scan-shift-eco xcheck-netlist-eco eco-gds-check

own-levels-eco:
	$(MAKE) --no-print-directory own-flat own-clock-tree own-port-budgets own-vt-share own-utilization \
	  $(ECO_OWN_SETTINGS)

own-checks-bad-eco: own-bad-levels-eco scan-shift-bad-eco xcheck-bad-eco eco-gds-check-bad

own-bad-levels-eco:
	$(MAKE) --no-print-directory own-bad-inputs own-bad-flat own-bad-clock-tree own-bad-budget \
	  own-bad-vt-share own-bad-utilization own-bad-vt-share-top own-bad-utilization-top $(ECO_OWN_SETTINGS)

# the level checks' cases on the top, which the release runs on the partition only
own-bad-vt-share-top:
	@mkdir -p $(BAD)/vt_share_top
	sed -f tests/cases/own/all_slvt.sed $(OWN_TOP_DEF) > $(BAD)/vt_share_top/final.def
	$(call own_expect_failure,$(LEVEL_ENV_top) LEVEL_DEF=$(BAD)/vt_share_top/final.def SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(OWN_OPENROAD) scripts/vt_share.tcl,$(BAD)/vt_share_top/vt_share.log,^FAIL vt_share iqc_top)

own-bad-utilization-top:
	@mkdir -p $(BAD)/utilization_top
	awk -f tests/cases/own/cells_twice.awk $(OWN_TOP_DEF) > $(BAD)/utilization_top/final.def
	$(call own_expect_failure,$(LEVEL_ENV_top) LEVEL_DEF=$(BAD)/utilization_top/final.def \
	  $(OWN_OPENROAD) scripts/utilization.tcl,$(BAD)/utilization_top/utilization.log,^FAIL utilization iqc_top)

# $(1) files that a check reads
define eco_inputs
@for file in $(1); do [ -s $$file ] || { echo "eco: no file $$file"; exit 1; }; done
endef

# The benches and macro models come from the patched copy, since the patch may change them.
ECO_SCAN_LISTS = $(TOP)/reports/scan_chains.rpt $(foreach row,0 1 2 3,$(ECO_PARTITION)/reports/scan_chains.rpt)

scan-shift-eco:
	$(call eco_inputs,$(ECO_SRC)/patched $(TOP)/final.odb $(ECO_PARTITION)/final.odb $(ECO_SCAN_LISTS))
	rm -rf $(ECO_CHECKS)/scan_top && mkdir -p $(ECO_CHECKS)/scan_top
	SCAN_DB=$(TOP)/final.odb SCAN_NETLIST=$(ECO_CHECKS)/scan_top/iqc_top.v $(PNR_RUN) scripts/scan_shift.tcl > $(ECO_CHECKS)/scan_top/netlist.log
	SCAN_DB=$(ECO_PARTITION)/final.odb SCAN_NETLIST=$(ECO_CHECKS)/scan_top/iqc_group.v $(PNR_RUN) scripts/scan_shift.tcl >> $(ECO_CHECKS)/scan_top/netlist.log
	cd $(ECO_SRC) && $(CHECK_ENV) $(CURDIR)/scripts/scan_shift.sh $(CURDIR)/$(ECO_CHECKS)/scan_top iqc_scan_top_tb \
	  $(addprefix $(CURDIR)/,$(ECO_SCAN_LISTS)) -- $(CURDIR)/$(ECO_CHECKS)/scan_top/iqc_top.v $(CURDIR)/$(ECO_CHECKS)/scan_top/iqc_group.v

# the release's two cases, on the changed partition's chains
ECO_SCAN_BAD := $(ECO_CHECKS)/scan_bad

scan-shift-bad-eco:
	$(call eco_inputs,$(ECO_SRC)/patched $(ECO_PARTITION)/final.odb $(ECO_PARTITION)/reports/scan_chains.rpt)
	rm -rf $(ECO_SCAN_BAD) && mkdir -p $(ECO_SCAN_BAD)/short_list $(ECO_SCAN_BAD)/broken_link
	SCAN_DB=$(ECO_PARTITION)/final.odb SCAN_NETLIST=$(ECO_SCAN_BAD)/short_list/iqc_group.v $(PNR_RUN) scripts/scan_shift.tcl > $(ECO_SCAN_BAD)/short_list/netlist.log
	awk -f tests/cases/scan/short_list.awk $(ECO_PARTITION)/reports/scan_chains.rpt > $(ECO_SCAN_BAD)/short_list/scan_chains.rpt
	$(call expect_failure,cd $(ECO_SRC) && $(CHECK_ENV) $(CURDIR)/scripts/scan_shift.sh $(CURDIR)/$(ECO_SCAN_BAD)/short_list iqc_scan_group_tb \
	  $(CURDIR)/$(ECO_SCAN_BAD)/short_list/scan_chains.rpt -- $(CURDIR)/$(ECO_SCAN_BAD)/short_list/iqc_group.v,$(ECO_SCAN_BAD)/short_list/sim.log,$(SHORT_LIST_LINE))
	SCAN_DB=$(ECO_PARTITION)/final.odb SCAN_NETLIST=$(ECO_SCAN_BAD)/broken_link/iqc_group.v $(PNR_RUN) tests/cases/scan/broken_link.tcl > $(ECO_SCAN_BAD)/broken_link/netlist.log
	$(call expect_failure,cd $(ECO_SRC) && $(CHECK_ENV) $(CURDIR)/scripts/scan_shift.sh $(CURDIR)/$(ECO_SCAN_BAD)/broken_link iqc_scan_group_tb \
	  $(CURDIR)/$(ECO_PARTITION)/reports/scan_chains.rpt -- $(CURDIR)/$(ECO_SCAN_BAD)/broken_link/iqc_group.v,$(ECO_SCAN_BAD)/broken_link/sim.log,$(BROKEN_LINK_LINE))

# four-state reset check on the release top's netlist with the changed partition's
xcheck-netlist-eco:
	$(call eco_inputs,$(ECO_SRC)/patched $(TOP)/synth.v $(ECO_PARTITION)/synth.v)
	cd $(ECO_SRC) && $(CHECK_ENV) $(CURDIR)/scripts/xcheck_reset.sh $(CURDIR)/$(ECO_CHECKS)/xcheck_netlist \
	  $(CURDIR)/$(TOP)/synth.v $(CURDIR)/$(ECO_PARTITION)/synth.v

# the release's case on the patched RTL
ECO_XCHECK_BAD := $(ECO_CHECKS)/xcheck_bad

xcheck-bad-eco:
	$(call eco_inputs,$(ECO_SRC)/patched)
	rm -rf $(ECO_XCHECK_BAD) && mkdir -p $(ECO_XCHECK_BAD)
	cp -r $(ECO_SRC)/rtl $(ECO_XCHECK_BAD)/
	patch -s -d $(ECO_XCHECK_BAD) -p1 < tests/cases/xcheck/egress_valid_without_reset.patch
	$(call expect_failure,cd $(ECO_SRC) && $(CHECK_ENV) $(CURDIR)/scripts/xcheck_reset.sh $(CURDIR)/$(ECO_XCHECK_BAD)/run \
	  $(CURDIR)/$(ECO_XCHECK_BAD)/rtl/*.sv,$(ECO_XCHECK_BAD)/run/sim.log,$(XCHECK_BAD_LINE))

# the merged GDS must hold the changed partition's own layout in its iqc_group cell
ECO_GDS_CHECK = $(KLAYOUT) -zz -r scripts/handoff_gds_check.py -rd block=iqc_group -rd block_gds=$(ECO_PARTITION)/final.gds

eco-gds-check:
	$(call eco_inputs,$(ECO_TOP)/final.gds $(ECO_PARTITION)/final.gds)
	@mkdir -p $(ECO_CHECKS)
	@$(ECO_GDS_CHECK) -rd top_gds=$(ECO_TOP)/final.gds > $(ECO_CHECKS)/gds_check.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)" $(ECO_CHECKS)/gds_check.log; exit $$status

# a copy of the merged GDS with one shape taken out of the partition's cell
ECO_GDS_BAD := $(ECO_CHECKS)/gds_bad
ECO_GDS_BAD_LINE := FAIL gds: iqc_group

.PHONY: eco-gds-check-bad
eco-gds-check-bad:
	$(call eco_inputs,$(ECO_TOP)/final.gds $(ECO_PARTITION)/final.gds)
	@rm -rf $(ECO_GDS_BAD) && mkdir -p $(ECO_GDS_BAD)
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); cell = layout.cell("iqc_group"); \
	  shapes = next(cell.shapes(index) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()); \
	  shapes.erase(next(iter(shapes.each()))); layout.write(sys.argv[2])' $(ECO_TOP)/final.gds $(ECO_GDS_BAD)/final.gds
	$(call expect_failure,{ $(ECO_GDS_CHECK) -rd top_gds=$(ECO_GDS_BAD)/final.gds > $(ECO_GDS_BAD)/check.log 2>&1; },$(ECO_GDS_BAD)/check.log,$(ECO_GDS_BAD_LINE))

# the top's sign-off on its own configuration, with the changed partition's views
ECO_CONFIGURATION ?= signoff/iqc_top_eco.toml

# The [frozen] table starts from the release top's own sign-off folder, so that run must end first.
signoff-top-eco:
	$(call eco_inputs,$(ECO_CONFIGURATION) $(ECO_TOP)/final.gds $(ECO_GROUP_SIGNOFF)/report.json $(ECO_TOP_SIGNOFF)/layout/final.odb)
	signoff run $(ECO_CONFIGURATION) $(SIGNOFF_ARGS)
