CI_OUT := build/ci

.PHONY: ci model-test model-bad function-group function-top equivalence-group early-ci

ci:
	scripts/ci.sh

model-test:
	python3 model/test_model.py

# broken copies of the model, each of which a named model test must fail
model-bad:
	tests/cases/model_bad/run.sh $(CHECKS)/model_bad

function-group: $(TESTBENCH)
	signoff run signoff/iqc_group.toml --only $(CI_FUNCTION) --out $(CI_OUT)/function_group

function-top: $(TESTBENCH)
	signoff run signoff/iqc_top.toml --only $(CI_FUNCTION) --out $(CI_OUT)/function_top

CI_FUNCTION ?= lock,design,bench,coverage,mutants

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
