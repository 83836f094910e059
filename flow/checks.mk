CHECKS := build/checks
CHECK_ENV = SIM_RUN="$(SIM_RUN)"

# scan chains are read from this stage of the flow's databases
SCAN_STAGE ?= 5_place

.PHONY: xcheck-rtl xcheck-netlist xcheck-bad scan-shift scan-shift-group scan-shift-top scan-shift-bad assertions-bad

# runs a check that must fail: $(1) command, $(2) its log, $(3) a line that the log must hold
define expect_failure
@if $(1) > /dev/null; then echo "$@: the check passed a bad input"; exit 1; fi
@grep -q "$(3)" $(2) || { echo "$@: the check failed without \"$(3)\", see $(2)"; exit 1; }
@echo "$@: failed as expected ($(3))"
endef

# four-state reset check
xcheck-rtl:
	$(CHECK_ENV) scripts/xcheck_reset.sh $(CHECKS)/xcheck_rtl $(RTL)

xcheck-netlist: $(GROUP)/synth.v $(TOP)/synth.v
	$(CHECK_ENV) scripts/xcheck_reset.sh $(CHECKS)/xcheck_netlist $(TOP)/synth.v $(GROUP)/synth.v

XCHECK_BAD := $(CHECKS)/xcheck_bad
XCHECK_BAD_LINE := tone_out0_valid unknown

xcheck-bad:
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)
	cp -r rtl $(XCHECK_BAD)/
	patch -s -d $(XCHECK_BAD) -p1 < tests/cases/xcheck/egress_valid_without_reset.patch
	$(call expect_failure,$(CHECK_ENV) scripts/xcheck_reset.sh $(XCHECK_BAD)/run $(addprefix $(XCHECK_BAD)/,$(RTL)),$(XCHECK_BAD)/run/sim.log,$(XCHECK_BAD_LINE))

# each case breaks one invariant of the RTL, and a bench run must fail on its assertion
ASSERTION_CASES := $(patsubst tests/cases/assertions/%.patch,%,$(sort $(wildcard tests/cases/assertions/*.patch)))
ASSERTIONS_BAD := $(CHECKS)/assertions_bad

.PHONY: $(addprefix assertions-bad-,$(ASSERTION_CASES))

assertions-bad: $(addprefix assertions-bad-,$(ASSERTION_CASES))

$(addprefix assertions-bad-,$(ASSERTION_CASES)): assertions-bad-%: $(TESTBENCH)
	@$(CHECK_ENV) TB_DIR=$(TB_SRC)/tb scripts/assertion_case.sh $(ASSERTIONS_BAD)/$* tests/cases/assertions/$*.patch

# Each case turns one mended RTL file back into the version before its mend, and the bench run
# written for that fault must fail on it.
FAULT_CASES := $(patsubst tests/cases/faults/%.patch,%,$(sort $(wildcard tests/cases/faults/*.patch)))
FAULTS_BEFORE := $(CHECKS)/faults_before

.PHONY: faults-before $(addprefix faults-before-,$(FAULT_CASES))

faults-before: $(addprefix faults-before-,$(FAULT_CASES))
	@test -n "$(FAULT_CASES)" || { echo "$@: no case in tests/cases/faults"; exit 1; }

$(addprefix faults-before-,$(FAULT_CASES)): faults-before-%: $(TESTBENCH)
	@$(CHECK_ENV) TB_DIR=$(TB_SRC)/tb scripts/assertion_case.sh $(FAULTS_BEFORE)/$* tests/cases/faults/$*.patch

# scan shift through every chain of the placed netlists
scan-shift: scan-shift-group scan-shift-top

scan-shift-group: $(GROUP)/$(SCAN_STAGE).odb
	mkdir -p $(CHECKS)/scan_group
	SCAN_DB=$< SCAN_NETLIST=$(CHECKS)/scan_group/iqc_group.v $(PNR_RUN) scripts/scan_shift.tcl > $(CHECKS)/scan_group/netlist.log
	$(CHECK_ENV) scripts/scan_shift.sh $(CHECKS)/scan_group iqc_scan_group_tb \
	  $(GROUP)/reports/scan_chains.rpt -- $(CHECKS)/scan_group/iqc_group.v

# every top chain runs through the four partitions and the band's own segment
scan-shift-top: $(TOP)/$(SCAN_STAGE).odb $(GROUP)/$(SCAN_STAGE).odb
	mkdir -p $(CHECKS)/scan_top
	SCAN_DB=$(TOP)/$(SCAN_STAGE).odb SCAN_NETLIST=$(CHECKS)/scan_top/iqc_top.v $(PNR_RUN) scripts/scan_shift.tcl > $(CHECKS)/scan_top/netlist.log
	SCAN_DB=$(GROUP)/$(SCAN_STAGE).odb SCAN_NETLIST=$(CHECKS)/scan_top/iqc_group.v $(PNR_RUN) scripts/scan_shift.tcl >> $(CHECKS)/scan_top/netlist.log
	$(CHECK_ENV) scripts/scan_shift.sh $(CHECKS)/scan_top iqc_scan_top_tb \
	  $(TOP)/reports/scan_chains.rpt $(foreach row,0 1 2 3,$(GROUP)/reports/scan_chains.rpt) \
	  -- $(CHECKS)/scan_top/iqc_top.v $(CHECKS)/scan_top/iqc_group.v

# a chain list one flop short, and a netlist with a scan input left open
SCAN_BAD := $(CHECKS)/scan_bad
SHORT_LIST_LINE := chain 3 expected [0-9]* flops, pattern out after
BROKEN_LINK_LINE := chain 5 expected [0-9]* flops, pattern never came out

scan-shift-bad: $(GROUP)/$(SCAN_STAGE).odb
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)/short_list $(SCAN_BAD)/broken_link
	SCAN_DB=$< SCAN_NETLIST=$(SCAN_BAD)/short_list/iqc_group.v $(PNR_RUN) scripts/scan_shift.tcl > $(SCAN_BAD)/short_list/netlist.log
	awk -f tests/cases/scan/short_list.awk $(GROUP)/reports/scan_chains.rpt > $(SCAN_BAD)/short_list/scan_chains.rpt
	$(call expect_failure,$(CHECK_ENV) scripts/scan_shift.sh $(SCAN_BAD)/short_list iqc_scan_group_tb $(SCAN_BAD)/short_list/scan_chains.rpt -- $(SCAN_BAD)/short_list/iqc_group.v,$(SCAN_BAD)/short_list/sim.log,$(SHORT_LIST_LINE))
	SCAN_DB=$< SCAN_NETLIST=$(SCAN_BAD)/broken_link/iqc_group.v $(PNR_RUN) tests/cases/scan/broken_link.tcl > $(SCAN_BAD)/broken_link/netlist.log
	$(call expect_failure,$(CHECK_ENV) scripts/scan_shift.sh $(SCAN_BAD)/broken_link iqc_scan_group_tb $(GROUP)/reports/scan_chains.rpt -- $(SCAN_BAD)/broken_link/iqc_group.v,$(SCAN_BAD)/broken_link/sim.log,$(BROKEN_LINK_LINE))

# bad chain lists and constraints, each of which must stop the scan order procs
.PHONY: scan-order-bad recover-guard-bad spare-map spare-map-bad
scan-order-bad: $(TOP)/6_cts.odb
	PNR_RUN="$(PNR_RUN)" FLOW_PARTITION=$(GROUP) FLOW_SDC=$(TOP_SDC) tests/cases/scan_order/run.sh $(TOP)/6_cts.odb $(CHECKS)/scan_order_bad

# a set of swaps on the worst setup paths, which the recovery's guard must refuse
recover-guard-bad: $(TOP)/9_eco.odb $(GROUP_VIEWS)
	@mkdir -p $(CHECKS)/recover_guard
	PNR="$(PNR_EXE)" tests/cases/recover/run.sh $(TOP)/9_eco.odb $(GROUP) $(CHECKS)/recover_guard/case.log

# A change of K6's size (release 1.2's added cells, with their loads where that layout
# placed them) must map onto this layout's spares within reach of its loads.
SPARE_CHANGE := tests/cases/spares/k6_cells.txt
SPARE_MAP = python3 scripts/spare_map.py --cells $(SPARE_CHANGE) --def tests/cases/spares/k6_change.def \
  --block-lef $(GROUP)/iqc_group.lef --reach 50

spare-map: $(TOP)/6_cts.odb
	$(SPARE_MAP) --spares $(TOP)/reports/spares.txt

spare-map-bad:
	@mkdir -p $(CHECKS)
	@if $(SPARE_MAP) --spares tests/cases/spares/one_group.txt > $(CHECKS)/spare_map_bad.log; then \
	  echo "$@: the map passed too few spares"; exit 1; fi
	@echo "$@: failed as expected: $$(grep "^FAIL" $(CHECKS)/spare_map_bad.log)"

# the mapping table of the specification, from this layout's spares
.PHONY: spare-map-doc
spare-map-doc: $(TOP)/6_cts.odb
	{ echo "generated by scripts/spare_map.py (make spare-map-doc): K6's added cells on the spares of $(TOP)"; \
	  $(SPARE_MAP) --spares $(TOP)/reports/spares.txt; } > doc/spare_map.txt

# The release digests prove that the partition as rebuilt is the signed-off one. A GDS is
# hashed with its dates set to zero, since every write stamps them.
RELEASE_DIGESTS := signoff/iqc_group.digests
DIGEST_PARTITION ?= $(GROUP)
DIGESTS_BAD := $(CHECKS)/digests_bad

.PHONY: partition-digests partition-digests-bad

# $(1) folder, $(2) digest file (the release's by default)
define check_digests
checked=0; status=0; digests=$(or $(2),$(RELEASE_DIGESTS)); \
while read -r digest file; do \
  case "$$digest" in ""|"#"*) continue;; esac; \
  checked=$$((checked + 1)); path=$(1)/$$file; \
  if [ ! -s $$path ]; then echo "FAIL digest $$file: no file $$path"; status=1; continue; fi; \
  case $$file in \
    *.gds) actual=$$(python3 scripts/gds_digest.py $$path) || { echo "FAIL digest $$file: unread GDS"; status=1; continue; };; \
    *) actual=$$(sha256sum < $$path);; \
  esac; \
  actual=$${actual%% *}; \
  if [ "$$actual" = "$$digest" ]; then echo "PASS digest $$file: $$actual"; \
  else echo "FAIL digest $$file: $$actual, expected $$digest"; status=1; fi; \
done < $$digests; \
if [ $$checked -eq 0 ]; then echo "FAIL digest: no digest in $$digests"; status=1; fi; \
exit $$status
endef

partition-digests:
	@$(call check_digests,$(DIGEST_PARTITION))

# a copy of the partition's views with one blank line added to the netlist
partition-digests-bad:
	@rm -rf $(DIGESTS_BAD) && mkdir -p $(DIGESTS_BAD)
	@for file in final.v iqc_group.lef final.gds; do cp $(DIGEST_PARTITION)/$$file $(DIGESTS_BAD)/ || exit 1; done
	@echo >> $(DIGESTS_BAD)/final.v
	@if ( $(call check_digests,$(DIGESTS_BAD)) ) > $(DIGESTS_BAD)/check.log 2>&1; then \
	  echo "$@: the check passed a bad input, see $(DIGESTS_BAD)/check.log"; exit 1; fi
	@grep -q "^FAIL digest final.v" $(DIGESTS_BAD)/check.log || { echo "$@: final.v was not flagged, see $(DIGESTS_BAD)/check.log"; exit 1; }
	@echo "$@: failed as expected: $$(grep -m1 "^FAIL digest final.v" $(DIGESTS_BAD)/check.log)"

# hold buffers behind each class of the partition's input ports, for the run records
.PHONY: port-hold-buffers
PORT_HOLD_DB ?= $(GROUP)/final.odb

port-hold-buffers:
	@PORT_HOLD_DB=$(PORT_HOLD_DB) $(PNR_RUN) scripts/port_hold_buffers.tcl > $(CHECKS)/port_hold_buffers.log 2>&1 \
	  || { tail -5 $(CHECKS)/port_hold_buffers.log; exit 1; }
	@grep "^port hold buffers" $(CHECKS)/port_hold_buffers.log

# spans of the top's pin groups on its final layout, for the integration notes
.PHONY: pin-spans
pin-spans: $(TOP)/final.def
	@python3 scripts/pin_spans.py $<
