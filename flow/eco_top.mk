# A late change stands as patches in eco/ against the released sources. rtl/, tb/, model/ and
# the constraints stay as released, and the patches are applied to a copy here.
ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
TB := $(sort $(wildcard tb/*.sv tb/*/*))
SIM_MODELS := $(sort $(wildcard sim/*/*))
MODEL := $(sort $(wildcard model/*.py))

.PHONY: eco-sources eco-top

$(eval $(call key_rule,$(ECO_OUT)/sources.key,$(RTL) $(TB) $(SIM_MODELS) $(MODEL) $(CONSTRAINTS) $(TOOL_FILES) $(ECO_PATCHES)))

$(ECO_SRC)/patched: $(ECO_OUT)/sources.key
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco: no patch in eco/, so there is no change to make"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model constraints sim tools $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	ls $(ECO_PATCHES) > $@

eco-sources: $(ECO_SRC)/patched

# slow libraries for the cone extraction of a changed level
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach kind,SIMPLE AO OA INVBUF,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*)))

# The change of release 1.4 lies inside the partition, whose abstract and budgets stay as
# released, so the top's database is release 1.3's and only its GDS takes the changed
# partition. The partition's ECO writes its views under ECO_PARTITION with the release names.
ECO_PARTITION ?= $(OUT)/iqc_group_eco
ECO_TOP := $(OUT)/iqc_top_eco

$(eval $(call key_rule,$(ECO_TOP)/gds.key,$(TOP)/final.key flow/gds_merge.py))

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.key $(TOP)/final.odb $(ECO_PARTITION)/final.gds $(ECO_PARTITION)/iqc_group.lef
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco: no patch in eco/, so there is no change to make"; exit 1; }
	@mkdir -p $(@D)/logs
	@echo "top eco gds"
	@start=$$(date +%s); \
	if ! $(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(TOP)/final.def -rd gds=$@ \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd empty='fakeram.*' \
	  -rd lefs="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(ECO_PARTITION)/iqc_group.lef $(MACRO_LEFS)" \
	  -rd cells="$(CELL_GDS) $(ECO_PARTITION)/final.gds" > $(@D)/logs/gds.log 2>&1; then \
	  tail -5 $(@D)/logs/gds.log; rm -f $@; exit 1; \
	fi; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(@D)/logs/times.txt

eco-top: $(ECO_TOP)/final.gds
