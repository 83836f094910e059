# A late change to the released top is made as a functional ECO on its routed database:
# rtl/, tb/ and the constraints stay as released, the change stands as patches in eco/,
# and these stages apply them to a copy here. They run only when eco/ holds a patch.
ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
TB := $(sort $(wildcard tb/*.sv tb/*/*))
SIM_MODELS := $(sort $(wildcard sim/*/*))
MODEL := $(sort $(wildcard model/*.py))

.PHONY: eco-sources synth-eco

$(eval $(call key_rule,$(ECO_OUT)/sources.key,$(RTL) $(TB) $(SIM_MODELS) $(MODEL) $(CONSTRAINTS) $(TOOL_FILES) $(ECO_PATCHES)))

$(ECO_SRC)/patched: $(ECO_OUT)/sources.key
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco: no patch in eco/, so there is no change to make"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model constraints sim tools $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/patched

# synthesis of the patched copy, by the release's own script run from the copy
ECO_TOP := $(OUT)/iqc_top_eco

$(ECO_TOP)/synth.v: $(ECO_SRC)/patched
	@mkdir -p $(@D)/logs
	cd $(ECO_SRC) && $(SYNTH_RUN) iqc_top $(CURDIR)/$(@D) > $(CURDIR)/$(@D)/logs/synth.log 2>&1 || { tail -20 $(CURDIR)/$(@D)/logs/synth.log; exit 1; }

synth-eco: $(ECO_TOP)/synth.v

# the changed cones, from the released and the patched synthesis
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach kind,SIMPLE AO OA INVBUF,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*)))

$(ECO_TOP)/cones.tcl: $(ECO_TOP)/synth.v $(TOP)/synth.v $(GROUP)/iqc_group.lef flow/eco_cones.py
	python3 flow/eco_cones.py --old $(TOP)/synth.v --new $(ECO_TOP)/synth.v \
	  --lef $(GROUP)/iqc_group.lef $(MACRO_LEFS) --liberty $(ECO_LIBERTY) --out $@ > $(@D)/logs/cones.log
	@head -1 $(@D)/logs/cones.log

# the ECO's layout stages, on the release's routed top
$(ECO_TOP)/%: export FLOW_LEVEL := top
$(ECO_TOP)/%: export FLOW_OUT := $(ECO_TOP)
$(ECO_TOP)/%: export FLOW_NETLIST := $(ECO_TOP)/synth.v
$(ECO_TOP)/%: export FLOW_SDC := $(TOP_SDC)
$(ECO_TOP)/%: export FLOW_PARTITION := $(GROUP)

ECO_SETTINGS := $(TOP_SETTINGS) $(SCAN)
$(eval $(call key_rule,$(ECO_TOP)/1_patch.key,$(ECO_TOP)/cones.tcl $(TOP)/final.key $(ECO_SETTINGS) flow/eco_patch.tcl))
$(eval $(call key_rule,$(ECO_TOP)/2_route.key,$(ECO_TOP)/1_patch.key $(TOP_SETTINGS) flow/eco_route.tcl flow/eco_blockers.py tools/eco_route_hook.tcl))
$(eval $(call key_rule,$(ECO_TOP)/9_eco.key,$(ECO_TOP)/2_route.key $(CONSTRAINTS) $(TOP_SETTINGS) flow/eco_timing.tcl))
$(eval $(call key_rule,$(ECO_TOP)/final.key,$(ECO_TOP)/9_eco.key $(CONSTRAINTS) $(TOP_SETTINGS) flow/finish.tcl))
$(eval $(call key_rule,$(ECO_TOP)/gds.key,$(ECO_TOP)/final.key $(GROUP)/gds.key flow/gds_merge.py))

$(ECO_TOP)/1_patch.odb: export ECO_START := $(TOP)/final.odb
$(ECO_TOP)/1_patch.odb: export ECO_START_REPORTS := $(TOP)/reports
$(ECO_TOP)/1_patch.odb: export ECO_CONES := $(ECO_TOP)/cones.tcl
$(ECO_TOP)/1_patch.odb: $(ECO_TOP)/1_patch.key $(ECO_TOP)/cones.tcl $(TOP)/final.odb
	$(call run_stage,eco_patch,1_patch)

# the changed nets, and the held nets whose M1 wires cross a new cell or whose M2 wires
# take the access points of its pins
$(ECO_TOP)/2_route.odb: export ECO_ROUTE_START := $(ECO_TOP)/1_patch.odb
$(ECO_TOP)/2_route.odb: export ECO_ROUTE_NETS := $(ECO_TOP)/route_nets.txt
$(ECO_TOP)/2_route.odb: export ECO_ROUTE_STAGE := 2_route
$(ECO_TOP)/2_route.odb: $(ECO_TOP)/2_route.key $(ECO_TOP)/1_patch.odb flow/eco_blockers.py
	python3 flow/eco_blockers.py --def $(ECO_TOP)/1_patch.def --lef $(CELL_LEFS) $(GROUP)/iqc_group.lef $(MACRO_LEFS) \
	  --nets $(ECO_TOP)/eco_nets.txt --cells $(ECO_TOP)/eco_cells.txt --report $(ECO_TOP)/reports/access_points.txt \
	  > $(ECO_TOP)/blocker_nets.txt
	cat $(ECO_TOP)/eco_nets.txt $(ECO_TOP)/blocker_nets.txt > $(ECO_TOP)/route_nets.txt
	$(call run_stage,eco_route,2_route)

$(ECO_TOP)/9_eco.odb: $(ECO_TOP)/9_eco.key $(ECO_TOP)/2_route.odb
	ECO_TIMING_MODE=shift $(MAKE) --no-print-directory $(ECO_TOP)/timing_shift.txt
	$(call run_stage,eco_timing,9_eco)

$(ECO_TOP)/9_eco.odb: export ECO_TIMING_MODE = func
$(ECO_TOP)/timing_shift.txt: FORCE
	$(call run_stage,eco_timing,9_eco_shift)
	@grep "^eco timing" $(@D)/logs/9_eco_shift.log > $@

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.key $(ECO_TOP)/9_eco.odb
	$(call run_stage,finish,final)

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.key $(ECO_TOP)/final.odb $(GROUP)/final.gds
	$(call stream_gds,$(GROUP)/iqc_group.lef $(MACRO_LEFS),$(CELL_GDS) $(GROUP)/final.gds)

.PHONY: patch-eco route-eco final-eco eco-frozen-check eco-wires-held
patch-eco: $(ECO_TOP)/1_patch.odb
route-eco: $(ECO_TOP)/2_route.odb
final-eco: $(ECO_TOP)/final.gds

# the committed [frozen] table must be the one that this patch stage gives
ECO_FROZEN ?= signoff/iqc_top_eco_frozen.toml

eco-frozen-check: $(ECO_TOP)/1_patch.odb
	python3 scripts/eco_frozen.py $(ECO_TOP)/eco_cells.txt > $(ECO_TOP)/frozen.toml
	@diff -q $(ECO_TOP)/frozen.toml $(ECO_FROZEN) > /dev/null || \
	  { echo "eco: $(ECO_FROZEN) differs from the patch stage's cells, rewrite it with scripts/eco_frozen.py"; exit 1; }
	@echo "eco: $(ECO_FROZEN) matches the patch stage"

# every net outside the route list keeps its release wiring
eco-wires-held: $(ECO_TOP)/final.gds
	python3 scripts/eco_wires_held.py --removed $(ECO_TOP)/eco_removed_nets.txt \
	  $(TOP)/final.def $(ECO_TOP)/final.def $(ECO_TOP)/route_nets.txt

# picture of the part of the band that holds the new registers, with the new cells and the
# wiring of the nets routed again (runs/iqc_top_eco_band.png); the legend is in the .txt
.PHONY: picture-eco
ECO_PICTURE = $(PICTURE_OUT)/iqc_top_eco_band.png

picture-eco: $(ECO_TOP)/final.def flow/picture_eco.py
	@mkdir -p $(PICTURE_OUT)
	python3 flow/picture_eco.py --def $(ECO_TOP)/final.def --lef $(CELL_LEFS) $(GROUP)/iqc_group.lef $(MACRO_LEFS) \
	  --cells $(ECO_TOP)/eco_cells.txt --nets $(ECO_TOP)/route_nets.txt --out $(ECO_PICTURE:.png=.svg) > $(ECO_PICTURE:.png=.txt)
	$(MAGICK) $(ECO_PICTURE:.png=.svg) +dither -colors 64 PNG8:$(ECO_PICTURE)
	@cat $(ECO_PICTURE:.png=.txt)
