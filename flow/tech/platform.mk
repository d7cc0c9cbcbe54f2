# ==================================================================
# platform.mk : run-time ASAP7 platform from the installed kit
# ==================================================================

PLATFORM_BUILD     := build/platform
PLATFORM_HOME_DIR  := $(abspath $(PLATFORM_BUILD))
PLATFORM_READY     := $(PLATFORM_BUILD)/asap7/.ready
PLATFORM_DIGEST    := $(PLATFORM_BUILD)/inputs.sha256

PLATFORM_INPUTS    := flow/tech/setup_platform.py \
                      flow/tech/cell_list.tsv \
                      flow/tech/layer_rc.tsv \
                      flow/tech/m7_reservation.tcl \
                      flow/tech/vt_share.tcl

PLATFORM_KIT       := $(FLOW_HOME)/platforms/asap7
PLATFORM_KIT_FILES := $(PLATFORM_KIT)/config.mk \
                      $(PLATFORM_KIT)/setRC.tcl \
                      $(PLATFORM_KIT)/openRoad/make_tracks.tcl

.PHONY: platform platform-force

platform: $(PLATFORM_READY)

# Digest of every input
# It is remade on every call but rewritten only when its content changes,
# so the platform is rebuilt on a change of content and never on a touch
# alone.
$(PLATFORM_DIGEST): platform-force
	@mkdir -p $(PLATFORM_BUILD)
	@{ sha256sum $(PLATFORM_INPUTS) $(PLATFORM_KIT_FILES) && ls -lR $(PLATFORM_KIT)/lib $(PLATFORM_KIT)/lef; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PLATFORM_READY): $(PLATFORM_DIGEST)
	python3 flow/tech/setup_platform.py $(PLATFORM_BUILD)
	touch $@
