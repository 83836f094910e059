# inputs of the ECO's checks
ECO_FLOW := $(OUT)/iqc_top_eco
ECO_LAYOUT ?= $(ECO_FLOW)
ECO_SIGNOFF ?= build/signoff/iqc_top_eco
ECO_PARTITION ?= $(GROUP)
ECO_OWN ?= build/own_eco
ECO_CHECKS ?= $(CHECKS)/eco

.PHONY: own-checks-eco own-checks-bad-eco own-bad-vt-share-top own-bad-utilization-top \
  scan-shift-eco xcheck-netlist-eco signoff-eco

# Each own.mk target takes the top's inputs from these variables alone (FLAT_ENV and
# LEVEL_ENV_top), and the partition's LEF is found under GROUP.
ECO_OWN_SETTINGS = OWN=$(ECO_OWN) OWN_TOP=$(ECO_SIGNOFF) OWN_TOP_DEF=$(ECO_LAYOUT)/final.def GROUP=$(ECO_PARTITION)

# the partition is untouched, so only the top level's share and utilization are measured
own-checks-eco:
	$(MAKE) --no-print-directory own-flat own-clock-tree own-port-budgets own-vt-share-top own-utilization-top \
	  $(ECO_OWN_SETTINGS)

# the release's bad inputs of the flat checks, and the level checks' cases on the ECO's top
own-checks-bad-eco:
	$(MAKE) --no-print-directory own-bad-inputs own-bad-flat own-bad-clock-tree own-bad-budget \
	  own-bad-vt-share-top own-bad-utilization-top $(ECO_OWN_SETTINGS)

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

# scan shift through every chain of the ECO's final top and the partition's final layout
scan-shift-eco: $(ECO_LAYOUT)/final.odb $(ECO_PARTITION)/final.odb
	mkdir -p $(ECO_CHECKS)/scan_top
	SCAN_DB=$(ECO_LAYOUT)/final.odb SCAN_NETLIST=$(ECO_CHECKS)/scan_top/iqc_top.v $(PNR_RUN) scripts/scan_shift.tcl > $(ECO_CHECKS)/scan_top/netlist.log
	SCAN_DB=$(ECO_PARTITION)/final.odb SCAN_NETLIST=$(ECO_CHECKS)/scan_top/iqc_group.v $(PNR_RUN) scripts/scan_shift.tcl >> $(ECO_CHECKS)/scan_top/netlist.log
	$(CHECK_ENV) scripts/scan_shift.sh $(ECO_CHECKS)/scan_top iqc_scan_top_tb \
	  $(ECO_LAYOUT)/reports/scan_chains.rpt $(foreach row,0 1 2 3,$(ECO_PARTITION)/reports/scan_chains.rpt) \
	  -- $(ECO_CHECKS)/scan_top/iqc_top.v $(ECO_CHECKS)/scan_top/iqc_group.v

# four-state reset check on the ECO's synthesized top
xcheck-netlist-eco: $(ECO_LAYOUT)/synth.v $(ECO_PARTITION)/synth.v
	$(CHECK_ENV) scripts/xcheck_reset.sh $(ECO_CHECKS)/xcheck_netlist $(ECO_LAYOUT)/synth.v $(ECO_PARTITION)/synth.v

# the change's own configuration names its flow folder and the partition's views
ECO_CONFIGURATION ?= signoff/iqc_top_eco.toml

signoff-eco: $(ECO_FLOW)/final.gds $(GROUP)/final.gds $(GROUP_VIEWS)
	@[ -s $(ECO_CONFIGURATION) ] || { echo "eco: no configuration $(ECO_CONFIGURATION)"; exit 1; }
	signoff run $(ECO_CONFIGURATION) $(SIGNOFF_ARGS)

# The partition keeps its release views. A GDS is hashed with its dates set to zero,
# since every write stamps them.
RELEASE_DIGESTS := signoff/iqc_group.digests
DIGEST_PARTITION ?= $(GROUP)
DIGESTS_BAD := $(CHECKS)/digests_bad

.PHONY: partition-digests partition-digests-bad

define check_digests
checked=0; status=0; \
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
  else echo "FAIL digest $$file: $$actual, release $$digest"; status=1; fi; \
done < $(RELEASE_DIGESTS); \
if [ $$checked -eq 0 ]; then echo "FAIL digest: no digest in $(RELEASE_DIGESTS)"; status=1; fi; \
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
