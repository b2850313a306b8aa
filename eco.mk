# Functional ECO on the routed layout: patched sources

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

# Patched copy of the sources, the bench and the cases, from the patches in eco/
eco-sources: $(ECO_SRC)/files.f

$(ECO_STAMPS)/sources.sha: $(ECO_PATCHES) $(FILELIST) $(RTL_FILES) $(wildcard rtl/models/*.v tb/*.sv tb/models/*.v) \
    $(shell find tests/cases -type f 2>/dev/null) FORCE
	$(call update_stamp)

$(ECO_SRC)/files.f: $(ECO_STAMPS)/sources.sha
	@test -n "$(ECO_PATCHES)" || { echo "eco-sources: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do echo "patch $$patch"; patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	sed 's@^rtl/@$(ECO_SRC)/rtl/@' $(FILELIST) > $@
