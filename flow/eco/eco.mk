# Release 1.1: the drop-flag ECO on the routed layouts of release 1.0
ECO_BUILD   := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

# Patched sources
# The patches apply to a copy of rtl/ and tb/, so that the 1.0 sources and everything built from them stay as
# they are. The copy is made again whenever a patch or a source changes.
eco-sources: $(ECO_SOURCES)/patches.sum

$(ECO_SOURCES)/patches.sum: $(ECO_PATCHES) $(wildcard rtl/*/*.sv tb/*.sv) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb && cp -r rtl tb $(ECO_SOURCES)/ && \
	  for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done && \
	  mv $@.new $@; fi
