# -----------------------------------------------------------------------------
# rate_spread.mk : bench rate spread of release 1.6 and rtl/
# -----------------------------------------------------------------------------

# =============================================================================
# Release 1.6 RTL
# =============================================================================

RATE_RELEASE       = ae98f1a
RATE_RELEASE_NAME  = release-1.6
RATE_DIR          ?= $(BUILD_PATH)/rate_spread
RATE_RELEASE_DIR   = $(RATE_DIR)/release_1.6

.PHONY: rate-spread-release
rate-spread-release:
	rm -rf $(RATE_RELEASE_DIR) && mkdir -p $(RATE_RELEASE_DIR)
	git archive -o $(RATE_RELEASE_DIR)/rtl.tar $(RATE_RELEASE) rtl
	tar -x -f $(RATE_RELEASE_DIR)/rtl.tar -C $(RATE_RELEASE_DIR)

# =============================================================================
# Spread of each speed grade
# =============================================================================

RATE_SEEDS ?= 500
RATE_JOBS  ?= $(NUM_CORES)
RATE_GRADES = 1g0 1g1

# Period in ns and goals of each grade
RATE_PERIOD_1g0 = 1.0
RATE_PERIOD_1g1 = 0.909
RATE_CONFIG_1g0 = signoff/rndv_engine.toml
RATE_CONFIG_1g1 = signoff/rndv_engine-1g1.toml

.PHONY: rate-spread $(addprefix rate-spread-,$(RATE_GRADES))
rate-spread: $(addprefix rate-spread-,$(RATE_GRADES))

$(addprefix rate-spread-,$(RATE_GRADES)): rate-spread-%: rate-spread-release
	rm -rf $(RATE_DIR)/$* && mkdir -p $(RATE_DIR)/$*
	VERILATE="$(run_verilate)" python3 scripts/rate_spread.py --build-dir $(RATE_DIR)/$* \
	  --config $(RATE_CONFIG_$*) --period $(RATE_PERIOD_$*) \
	  --base-rtl $(RATE_RELEASE_DIR)/rtl --base-name $(RATE_RELEASE_NAME) --name rtl/ \
	  --seeds $(RATE_SEEDS) --jobs $(RATE_JOBS) > $(RATE_DIR)/$*/spread.txt; \
	  status=$$?; cat $(RATE_DIR)/$*/spread.txt; exit $$status
