# A late change to the released partition is made on its routed database, as the top's is
# in eco_top.mk, from the same patched copy. Its folder uses the release partition's file
# names, so that the top's checks can take either folder.
ECO_GROUP := $(OUT)/iqc_group_eco

.PHONY: eco-group synth-eco-group patch-eco-group route-eco-group eco-group-start eco-group-start-bad \
  eco-group-digests eco-group-digests-bad eco-group-digests-new eco-group-frozen-check eco-group-frozen-check-bad \
  eco-group-wires-held eco-group-wires-held-bad eco-group-timing-check-bad

$(ECO_GROUP)/synth.v: $(ECO_SRC)/patched
	@mkdir -p $(@D)/logs
	cd $(ECO_SRC) && $(SYNTH_RUN) iqc_group $(CURDIR)/$(@D) > $(CURDIR)/$(@D)/logs/synth.log 2>&1 || { tail -20 $(CURDIR)/$(@D)/logs/synth.log; exit 1; }

synth-eco-group: $(ECO_GROUP)/synth.v

# The released routed netlist is given too, so that the cones stop at nets that already
# carry a value they need.
$(ECO_GROUP)/cones.tcl: $(ECO_GROUP)/synth.v $(GROUP)/synth.v $(GROUP)/final.odb flow/eco_cones.py
	python3 flow/eco_cones.py --old $(GROUP)/synth.v --new $(ECO_GROUP)/synth.v \
	  --reuse $(GROUP)/final.v --def $(GROUP)/final.def \
	  --lef $(MACRO_LEFS) --liberty $(ECO_LIBERTY) --out $@ > $(@D)/logs/cones.log
	@head -1 $(@D)/logs/cones.log

# the start must be the signed-off partition
$(ECO_GROUP)/start_digests.txt: $(GROUP)/final.gds $(GROUP_VIEWS) $(RELEASE_DIGESTS)
	@mkdir -p $(@D)
	@( $(call check_digests,$(GROUP)) ) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

eco-group-start: $(ECO_GROUP)/start_digests.txt

$(ECO_GROUP)/%: export FLOW_LEVEL := group
$(ECO_GROUP)/%: export FLOW_OUT := $(ECO_GROUP)
$(ECO_GROUP)/%: export FLOW_NETLIST := $(ECO_GROUP)/synth.v
$(ECO_GROUP)/%: export FLOW_SDC := $(GROUP_SDC)

ECO_GROUP_SETTINGS := $(GROUP_SETTINGS) $(SCAN)
$(eval $(call key_rule,$(ECO_GROUP)/1_patch.key,$(ECO_GROUP)/cones.tcl $(GROUP)/final.key $(ECO_GROUP_SETTINGS) flow/eco_patch.tcl))
$(eval $(call key_rule,$(ECO_GROUP)/2_route.key,$(ECO_GROUP)/1_patch.key $(GROUP_SETTINGS) flow/eco_route.tcl flow/eco_blockers.py tools/eco_route_hook.tcl))
$(eval $(call key_rule,$(ECO_GROUP)/9_eco.key,$(ECO_GROUP)/2_route.key $(CONSTRAINTS) $(GROUP_SETTINGS) flow/recover.tcl tools/repair_hook.tcl flow/eco_timing.tcl flow/eco_route.tcl tools/eco_route_hook.tcl))
$(eval $(call key_rule,$(ECO_GROUP)/final.key,$(ECO_GROUP)/9_eco.key $(CONSTRAINTS) $(GROUP_SETTINGS) flow/finish.tcl))
$(eval $(call key_rule,$(ECO_GROUP)/gds.key,$(ECO_GROUP)/final.key flow/gds_merge.py))
$(eval $(call key_rule,$(ECO_GROUP)/abstract.key,$(ECO_GROUP)/final.key $(CONSTRAINTS) $(GROUP_SETTINGS) flow/abstract.tcl))

$(ECO_GROUP)/1_patch.odb: export ECO_START := $(GROUP)/final.odb
$(ECO_GROUP)/1_patch.odb: export ECO_START_REPORTS := $(GROUP)/reports
$(ECO_GROUP)/1_patch.odb: export ECO_CONES := $(ECO_GROUP)/cones.tcl
$(ECO_GROUP)/1_patch.odb: $(ECO_GROUP)/1_patch.key $(ECO_GROUP)/cones.tcl $(ECO_GROUP)/start_digests.txt $(GROUP)/final.odb
	$(call run_stage,eco_patch,1_patch)

$(ECO_GROUP)/2_route.odb: export ECO_ROUTE_START := $(ECO_GROUP)/1_patch.odb
$(ECO_GROUP)/2_route.odb: export ECO_ROUTE_NETS := $(ECO_GROUP)/route_nets.txt
$(ECO_GROUP)/2_route.odb: export ECO_ROUTE_STAGE := 2_route
$(ECO_GROUP)/2_route.odb: $(ECO_GROUP)/2_route.key $(ECO_GROUP)/1_patch.odb flow/eco_blockers.py
	python3 flow/eco_blockers.py --def $(ECO_GROUP)/1_patch.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --nets $(ECO_GROUP)/eco_nets.txt --cells $(ECO_GROUP)/eco_cells.txt --report $(ECO_GROUP)/reports/access_points.txt \
	  > $(ECO_GROUP)/blocker_nets.txt
	cat $(ECO_GROUP)/eco_nets.txt $(ECO_GROUP)/blocker_nets.txt > $(ECO_GROUP)/route_nets.txt
	$(call run_stage,eco_route,2_route)

# Repair of both modes in one session. Where it changes cells, their nets and the held nets
# that would shut in their pins are routed again with every other net held, and the result
# is timed once more before it is kept.
$(ECO_GROUP)/9_eco.odb: $(ECO_GROUP)/9_eco.key $(ECO_GROUP)/2_route.odb
	@rm -f $(@D)/3_repair.odb $(@D)/repair_nets.txt $(@D)/repair_route_nets.txt
	$(call run_stage,eco_timing,3_repair)
	@if [ -s $(@D)/repair_nets.txt ]; then \
	  python3 flow/eco_blockers.py --def $(@D)/3_repair.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --nets $(@D)/repair_nets.txt --cells $(@D)/repair_cells.txt > $(@D)/repair_blocker_nets.txt || exit 1; \
	  cat $(@D)/repair_nets.txt $(@D)/repair_blocker_nets.txt > $(@D)/repair_route_nets.txt; \
	  ECO_ROUTE_START=$(@D)/3_repair.odb ECO_ROUTE_NETS=$(@D)/repair_route_nets.txt ECO_ROUTE_STAGE=4_repair_route \
	    $(MAKE) --no-print-directory $(@D)/4_repair_route.odb || exit 1; \
	  ECO_TIMING_START=$(@D)/4_repair_route.odb ECO_TIMING_CHECK=1 $(MAKE) --no-print-directory $(@D)/9_eco_check.txt || exit 1; \
	  cp $(@D)/4_repair_route.odb $@; \
	else \
	  touch $(@D)/repair_route_nets.txt; \
	  cp $(@D)/3_repair.odb $@; \
	fi
	@sort -u $(@D)/route_nets.txt $(@D)/repair_route_nets.txt | grep -v "^$$" > $(@D)/route_nets_all.txt

$(ECO_GROUP)/4_repair_route.odb: FORCE
	$(call run_stage,eco_route,4_repair_route)

$(ECO_GROUP)/9_eco_check.txt: FORCE
	$(call run_stage,eco_timing,9_eco_check)
	@grep "^eco timing" $(@D)/logs/9_eco_check.log > $@

$(ECO_GROUP)/final.odb: $(ECO_GROUP)/final.key $(ECO_GROUP)/9_eco.odb
	$(call run_stage,finish,final)

$(ECO_GROUP)/final.gds: $(ECO_GROUP)/gds.key $(ECO_GROUP)/final.odb
	$(call stream_gds,$(MACRO_LEFS),$(CELL_GDS))

# one session per corner, exactly as the release writes its views
$(ECO_GROUP)/iqc_group_%.lib: $(ECO_GROUP)/abstract.key $(ECO_GROUP)/final.odb
	$(call run_stage,abstract,abstract_$*)
$(ECO_GROUP)/iqc_group_%.lib: export FLOW_CORNER = $*
$(ECO_GROUP)/iqc_group.lef: $(ECO_GROUP)/iqc_group_SS.lib

ECO_GROUP_VIEWS := $(ECO_GROUP)/iqc_group.lef $(ECO_GROUP)/iqc_group_SS.lib $(ECO_GROUP)/iqc_group_FF.lib $(ECO_GROUP)/iqc_group_TT.lib

patch-eco-group: $(ECO_GROUP)/1_patch.odb
route-eco-group: $(ECO_GROUP)/2_route.odb
eco-group: $(ECO_GROUP)/final.gds $(ECO_GROUP_VIEWS)

# The change's views have a digest file of their own, whose LEF line is the release's, so
# that the same check proves the abstract unchanged.
ECO_GROUP_DIGESTS := signoff/iqc_group_eco.digests

eco-group-digests: RELEASE_DIGESTS := $(ECO_GROUP_DIGESTS)
eco-group-digests:
	@$(call check_digests,$(ECO_GROUP))

# digests of a new build of the change, for the file above
eco-group-digests-new: $(ECO_GROUP)/final.gds $(ECO_GROUP_VIEWS)
	@echo "$$(sha256sum < $(ECO_GROUP)/final.v | cut -d' ' -f1)  final.v"
	@grep -E "^[0-9a-f]{64}  iqc_group.lef$$" $(RELEASE_DIGESTS)
	@echo "$$(python3 scripts/gds_digest.py $(ECO_GROUP)/final.gds | cut -d' ' -f1)  final.gds"

# one byte added to a copy of the start's netlist, and one changed in a copy of the change's LEF
ECO_GROUP_BAD := $(CHECKS)/eco_group_bad

eco-group-start-bad:
	@$(MAKE) --no-print-directory partition-digests-bad DIGEST_PARTITION=$(GROUP) DIGESTS_BAD=$(ECO_GROUP_BAD)/start

eco-group-digests-bad: RELEASE_DIGESTS := $(ECO_GROUP_DIGESTS)
eco-group-digests-bad:
	@rm -rf $(ECO_GROUP_BAD)/views && mkdir -p $(ECO_GROUP_BAD)/views
	@for file in final.v iqc_group.lef final.gds; do cp $(ECO_GROUP)/$$file $(ECO_GROUP_BAD)/views/ || exit 1; done
	@lef=$(ECO_GROUP_BAD)/views/iqc_group.lef; byte='#'; [ "$$(head -c1 $$lef)" != '#' ] || byte='%'; \
	  printf '%s' "$$byte" | dd of=$$lef bs=1 count=1 conv=notrunc status=none
	@if ( $(call check_digests,$(ECO_GROUP_BAD)/views) ) > $(ECO_GROUP_BAD)/views/check.log 2>&1; then \
	  echo "$@: the check passed a bad input, see $(ECO_GROUP_BAD)/views/check.log"; exit 1; fi
	@grep -q "^FAIL digest iqc_group.lef" $(ECO_GROUP_BAD)/views/check.log || \
	  { echo "$@: iqc_group.lef was not flagged, see $(ECO_GROUP_BAD)/views/check.log"; exit 1; }
	@echo "$@: failed as expected: $$(grep -m1 "^FAIL digest iqc_group.lef" $(ECO_GROUP_BAD)/views/check.log)"

# the committed [frozen] table must be the one that the patch stage gives
ECO_GROUP_FROZEN := signoff/iqc_group_eco_frozen.toml

eco-group-frozen-check: $(ECO_GROUP)/1_patch.odb
	python3 scripts/eco_frozen.py --start $(GROUP)/final.def $(ECO_GROUP)/eco_cells.txt > $(ECO_GROUP)/frozen.toml
	@diff -q $(ECO_GROUP)/frozen.toml $(ECO_GROUP_FROZEN) > /dev/null || \
	  { echo "eco: $(ECO_GROUP_FROZEN) differs from the patch stage's cells, rewrite it with scripts/eco_frozen.py"; exit 1; }
	@echo "eco: $(ECO_GROUP_FROZEN) matches the patch stage"

# every net outside the route lists keeps its release wiring
eco-group-wires-held: $(ECO_GROUP)/final.gds
	python3 scripts/eco_wires_held.py --removed $(ECO_GROUP)/eco_removed_nets.txt \
	  $(GROUP)/final.def $(ECO_GROUP)/final.def $(ECO_GROUP)/route_nets_all.txt

# a DEF of the change with one held wire moved by 36 nm, and one with a listed net unrouted
ECO_GROUP_HELD_NET ?= _06641_

eco-group-wires-held-bad: $(ECO_GROUP)/final.gds
	@mkdir -p $(ECO_GROUP_BAD)/wires
	@! grep -qx '$(ECO_GROUP_HELD_NET)' $(ECO_GROUP)/route_nets_all.txt || \
	  { echo "$@: $(ECO_GROUP_HELD_NET) is on the route list, name a held net"; exit 1; }
	@listed=$$(head -1 $(ECO_GROUP)/route_nets_all.txt); \
	python3 tests/cases/eco_route/move_held_wire.py $(ECO_GROUP)/final.def $(ECO_GROUP_BAD)/wires/moved.def $(ECO_GROUP_HELD_NET) && \
	python3 tests/cases/eco_route/move_held_wire.py --unroute $(ECO_GROUP)/final.def $(ECO_GROUP_BAD)/wires/unrouted.def $$listed || exit 1; \
	for case in moved unrouted; do \
	  if python3 scripts/eco_wires_held.py --removed $(ECO_GROUP)/eco_removed_nets.txt $(GROUP)/final.def \
	    $(ECO_GROUP_BAD)/wires/$$case.def $(ECO_GROUP)/route_nets_all.txt > $(ECO_GROUP_BAD)/wires/$$case.log 2>&1; then \
	    echo "$@: the check passed the $$case wire, see $(ECO_GROUP_BAD)/wires/$$case.log"; exit 1; fi; \
	  echo "$@: $$case: $$(tail -1 $(ECO_GROUP_BAD)/wires/$$case.log)"; \
	done

# a committed table with one cell too many
eco-group-frozen-check-bad: $(ECO_GROUP)/1_patch.odb
	@mkdir -p $(ECO_GROUP_BAD)/frozen
	@{ cat $(ECO_GROUP_FROZEN); echo 'except = ["eco_cell_0"]'; } > $(ECO_GROUP_BAD)/frozen/frozen.toml
	@if $(MAKE) --no-print-directory eco-group-frozen-check ECO_GROUP_FROZEN=$(ECO_GROUP_BAD)/frozen/frozen.toml \
	  > $(ECO_GROUP_BAD)/frozen/check.log 2>&1; then \
	  echo "$@: the check passed a bad table, see $(ECO_GROUP_BAD)/frozen/check.log"; exit 1; fi
	@echo "$@: failed as expected: $$(grep -m1 '^eco:' $(ECO_GROUP_BAD)/frozen/check.log)"

# the final timing check on the change's layout, with a setup floor of 1 ns that no path meets
eco-group-timing-check-bad: $(ECO_GROUP)/9_eco.odb
	@mkdir -p $(ECO_GROUP_BAD)/timing
	@if FLOW_LEVEL=group FLOW_OUT=$(ECO_GROUP_BAD)/timing FLOW_SDC=$(GROUP_SDC) ECO_TIMING_START=$(ECO_GROUP)/9_eco.odb \
	  ECO_TIMING_CHECK=1 ECO_SETUP_TARGET=1000 $(PNR_RUN) flow/eco_timing.tcl > $(ECO_GROUP_BAD)/timing/check.log 2>&1; then \
	  echo "$@: the check passed a bad input, see $(ECO_GROUP_BAD)/timing/check.log"; exit 1; fi
	@grep -q "after the repair, under 1000" $(ECO_GROUP_BAD)/timing/check.log || \
	  { echo "$@: the check stopped for another reason, see $(ECO_GROUP_BAD)/timing/check.log"; exit 1; }
	@echo "$@: failed as expected: $$(grep -m1 -o 'eco timing: setup.*' $(ECO_GROUP_BAD)/timing/check.log)"

# the patched model's tests, and the release's rules broken one at a time in copies of the
# patched RTL and model, each of which a bench run, an assertion or a model test must catch
.PHONY: eco-model-test eco-model-bad eco-release-bad

eco-model-test: $(ECO_SRC)/patched
	python3 $(ECO_SRC)/model/test_model.py

eco-model-bad: $(ECO_SRC)/patched
	tests/cases/eco_model/run.sh $(CHECKS)/eco_model

eco-release-bad: $(ECO_SRC)/patched
	$(CHECK_ENV) FLOW_HOME=$(FLOW_HOME) tests/cases/eco_assertions/run.sh $(CHECKS)/eco_release \
	  tests/cases/eco_assertions/*.patch tests/cases/eco_release/*.patch

# G1's cases of the patched testbench on the release 1.3 RTL, which they must fail
.PHONY: eco-g1-release13
eco-g1-release13:
	$(CHECK_ENV) FLOW_HOME=$(FLOW_HOME) scripts/eco_g1_release13.sh $(CHECKS)/eco_g1_release13

# picture of the partition's part that holds the new cells, with the wiring of the nets
# routed again (iqc_group_eco.png); the legend is in the .txt
.PHONY: picture-eco-group
ECO_GROUP_PICTURE = $(PICTURE_OUT)/iqc_group_eco.png

picture-eco-group: flow/picture_eco.py
	@mkdir -p $(PICTURE_OUT)
	python3 flow/picture_eco.py --def $(ECO_GROUP)/final.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --cells $(ECO_GROUP)/eco_cells.txt --nets $(ECO_GROUP)/route_nets_all.txt --margin 4 \
	  --out $(ECO_GROUP_PICTURE:.png=.svg) > $(ECO_GROUP_PICTURE:.png=.txt)
	$(MAGICK) $(ECO_GROUP_PICTURE:.png=.svg) +dither -colors 64 PNG8:$(ECO_GROUP_PICTURE)
	@cat $(ECO_GROUP_PICTURE:.png=.txt)
