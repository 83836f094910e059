# Release 1.2 is a functional ECO on the routed release 1.1 top. rtl/, tb/ and the
# constraints stay as released; the patches in eco/ are applied to a copy here.
ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
TB := $(sort $(wildcard tb/*.sv tb/*/*))
SIM_MODELS := $(sort $(wildcard sim/*/*))

.PHONY: eco-sources synth-eco

$(eval $(call key_rule,$(ECO_OUT)/sources.key,$(RTL) $(TB) $(SIM_MODELS) $(CONSTRAINTS) $(TOOL_FILES) $(ECO_PATCHES)))

$(ECO_SRC)/patched: $(ECO_OUT)/sources.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints sim tools $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/patched

# synthesis of the patched copy, by the release's own script run from the copy
ECO_TOP := $(OUT)/iqc_top_eco

$(ECO_TOP)/synth.v: $(ECO_SRC)/patched
	@mkdir -p $(@D)/logs
	cd $(ECO_SRC) && $(SYNTH_RUN) iqc_top $(CURDIR)/$(@D) > $(CURDIR)/$(@D)/logs/synth.log 2>&1 || { tail -20 $(CURDIR)/$(@D)/logs/synth.log; exit 1; }

synth-eco: $(ECO_TOP)/synth.v
