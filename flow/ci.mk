CI_OUT := build/ci

.PHONY: ci model-test function-group function-top equivalence-group early-ci

ci:
	scripts/ci.sh

model-test:
	python3 model/test_model.py

function-group:
	signoff run signoff/iqc_group.toml --only $(CI_FUNCTION) --out $(CI_OUT)/function_group

function-top:
	signoff run signoff/iqc_top.toml --only $(CI_FUNCTION) --out $(CI_OUT)/function_top

CI_FUNCTION ?= lock,design,bench,coverage,mutants

# A late change runs both of its configurations on the patched copy, which make eco-sources
# writes once before the lanes start.
.PHONY: function-group-eco function-top-eco
CI_ECO_FUNCTION ?= lock,design,bench,mutants

function-group-eco:
	$(call eco_inputs,$(ECO_SRC)/patched)
	signoff run signoff/iqc_group_eco.toml --only $(CI_ECO_FUNCTION) --out $(CI_OUT)/function_group_eco

function-top-eco:
	$(call eco_inputs,$(ECO_SRC)/patched)
	signoff run signoff/iqc_top_eco.toml --only $(CI_ECO_FUNCTION) --out $(CI_OUT)/function_top_eco

# the last netlist of the CI flow against the RTL
$(GROUP)/placed.v: $(GROUP)/5_place.odb
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_RUN) flow/write_netlist.tcl > $(GROUP)/logs/write_netlist.log 2>&1

equivalence-group: $(GROUP)/placed.v
	$(EQ_RUN) iqc_group $(GROUP)/placed.v $(GROUP)/stages $(CI_OUT)/equivalence_group

early-ci: $(GROUP)/5_place.odb $(TOP)/synth.v
	signoff run signoff/iqc_group.toml --early $(GROUP)/placed.def --out $(CI_OUT)/early_group
	signoff run signoff/iqc_top.toml --early $(TOP)/synth.v --out $(CI_OUT)/early_top

# every level from a clean checkout to GDS, the sign-off command and the own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh
