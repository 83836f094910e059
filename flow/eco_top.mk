# Release 1.2 is a functional ECO on the routed release 1.1 top. rtl/, tb/ and the
# constraints stay as released; the patches in eco/ are applied to a copy here.
ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
TB := $(sort $(wildcard tb/*.sv tb/*/*))

.PHONY: eco-sources

$(eval $(call key_rule,$(ECO_OUT)/sources.key,$(RTL) $(TB) $(CONSTRAINTS) $(ECO_PATCHES)))

$(ECO_SRC)/patched: $(ECO_OUT)/sources.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/patched
