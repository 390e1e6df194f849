# -----------------------------------------------------------------------------
# gds_layers.mk : masks changed between release and ECO GDS
# -----------------------------------------------------------------------------

# Including this file leaves the default goal as it was
GDS_LAYERS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# =============================================================================
# Inputs
# =============================================================================

# Every path is expanded in recipes alone, so that this file can be read
# before the Makefile that sets the build folders.
GDS_LAYERS_A       ?= $(STAGE_DIR)/9_final.gds
GDS_LAYERS_B       ?= $(BUILD_PATH)/eco/layout/9_final.gds
GDS_LAYERS_DIR     ?= $(BUILD_PATH)/gds_layers
GDS_LAYERS_BAD_DIR  = $(GDS_LAYERS_DIR)/bad
GDS_LAYERS_THREADS ?= 4
GDS_LAYERS_TIMEOUT  = 1800

# Placement ECO: globs of the instances B adds and of the fillers it places
# again, e.g. GDS_LAYERS_ADDED='eco_*' GDS_LAYERS_FILL='FILLER_*'
GDS_LAYERS_ADDED   ?=
GDS_LAYERS_FILL    ?=
GDS_LAYERS_ECO      = $(foreach pattern,$(GDS_LAYERS_ADDED),--added '$(pattern)') \
                      $(foreach pattern,$(GDS_LAYERS_FILL),--fill '$(pattern)')

# The DEF reader numbers its own layers after the LEFs read, so the LEFs of
# flow/gds.py are given too
GDS_LAYERS_SETUP    = --top $(DESIGN_TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
                      $(foreach lef,$(GDS_LEFS),--lef $(lef))

# Arguments: GDS A, GDS B, report, placement ECO options
gds_layers_compare  = timeout $(GDS_LAYERS_TIMEOUT) $(PYTHON_EXE) scripts/gds_layers.py compare $(1) $(2) \
                      $(GDS_LAYERS_SETUP) --threads $(GDS_LAYERS_THREADS) --report $(3) $(4)

.PHONY: gds-layers gds-layers-bad

# =============================================================================
# Release against ECO
# =============================================================================

gds-layers:
	@mkdir -p $(GDS_LAYERS_DIR)
	@$(call gds_layers_compare,$(GDS_LAYERS_A),$(GDS_LAYERS_B),$(GDS_LAYERS_DIR)/gds_layers.rpt,$(strip $(GDS_LAYERS_ECO)))

# =============================================================================
# Faulty pairs
# =============================================================================

# One placement site of asap7sc7p5t in um
GDS_LAYERS_SITE = 0.054

# Each case is the release against a copy with one edit, the exit status the
# check must give and the verdict it must print. The eco case swaps two
# fillers for one added cell, which placement-ECO mode accepts, and draws a
# Gate box in the die's margin, which it must refuse.
GDS_LAYERS_CASES       = self gate move metal eco
GDS_LAYERS_EDIT_self   =
GDS_LAYERS_EDIT_gate   = --add-box 'Gate drawing'
GDS_LAYERS_EDIT_move   = --move-cell $(GDS_LAYERS_SITE)
GDS_LAYERS_EDIT_metal  = --add-box 'M3 drawing'
GDS_LAYERS_EDIT_eco    = --add-box 'Gate drawing' --swap-fillers eco_variant
GDS_LAYERS_MODE_eco    = --added 'eco_*' --fill 'FILLER_*'
GDS_LAYERS_STATUS_self  = 0
GDS_LAYERS_STATUS_gate  = 1
GDS_LAYERS_STATUS_move  = 1
GDS_LAYERS_STATUS_metal = 0
GDS_LAYERS_STATUS_eco   = 1
GDS_LAYERS_VERDICT_self  = ^PASS gds_layers: no layer differs, no mask to recut$$
GDS_LAYERS_VERDICT_gate  = ^FAIL gds_layers: base layers differ: Gate drawing \([0-9]+/[0-9]+\)$$
GDS_LAYERS_VERDICT_move  = ^FAIL gds_layers: base layers differ: [^;]*Gate drawing [^;]*; instances differ: 1 moved$$
GDS_LAYERS_VERDICT_metal = ^PASS gds_layers: masks to recut M3, changed layers M3 drawing \([0-9]+/[0-9]+\)$$
GDS_LAYERS_VERDICT_eco   = ^FAIL gds_layers: placement ECO, base layers change outside the changed cells: \
                           Gate drawing \([0-9]+/[0-9]+\) 0\.002160 um2$$

# Arguments: case
define gds_layers_case
  if [ -n "$(GDS_LAYERS_EDIT_$(1))" ]; then \
    second=$(GDS_LAYERS_BAD_DIR)/$(1).gds; \
    $(PYTHON_EXE) scripts/gds_layers.py variant $(GDS_LAYERS_A) $$second $(GDS_LAYERS_SETUP) \
      $(GDS_LAYERS_EDIT_$(1)) > $(GDS_LAYERS_BAD_DIR)/$(1).log 2>&1 || wrong="$$wrong $(1)(no variant)"; \
  else \
    second=$(GDS_LAYERS_A); : > $(GDS_LAYERS_BAD_DIR)/$(1).log; \
  fi; \
  $(call gds_layers_compare,$(GDS_LAYERS_A),$$second,$(GDS_LAYERS_BAD_DIR)/$(1).rpt,$(GDS_LAYERS_MODE_$(1))) \
    >> $(GDS_LAYERS_BAD_DIR)/$(1).log 2>&1; \
  status=$$?; \
  verdict="$$(grep -E '^(PASS|FAIL) gds_layers:' $(GDS_LAYERS_BAD_DIR)/$(1).log | tail -1)"; \
  echo "$(1): status $$status: $$verdict"; \
  if [ $$status -ne $(GDS_LAYERS_STATUS_$(1)) ] || ! echo "$$verdict" | grep -qE '$(GDS_LAYERS_VERDICT_$(1))'; then \
    wrong="$$wrong $(1)"; \
  fi; \
  [ "$$second" = "$(GDS_LAYERS_A)" ] || rm -f $$second;
endef

# The edited copies are large and are removed once compared
gds-layers-bad:
	@rm -rf $(GDS_LAYERS_BAD_DIR)
	@mkdir -p $(GDS_LAYERS_BAD_DIR)
	@wrong=""; \
	$(foreach case,$(GDS_LAYERS_CASES),$(call gds_layers_case,$(case))) \
	if [ -n "$$wrong" ]; then echo "gds-layers-bad: wrong on:$$wrong"; exit 1; fi; \
	echo "gds-layers-bad: every edited pair gave its expected verdict"

.DEFAULT_GOAL := $(GDS_LAYERS_DEFAULT_GOAL)
