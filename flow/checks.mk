CHECKS := build/checks
CHECK_ENV = SIM_RUN="$(SIM_RUN)"

.PHONY: xcheck-rtl xcheck-netlist xcheck-bad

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
