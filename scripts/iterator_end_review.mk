# -----------------------------------------------------------------------------
# iterator_end_review.mk : section end of the iterator, resumed last run
# -----------------------------------------------------------------------------

# The iterator behind a model of its own gate, beside a copy on the free
# clock, against a model of the type store. The unit of rtl/ must pass.
# Release 1.2's unit, taken from its commit, must fail on the testbench's own
# verdict, and only on late idles, one for each resumed last run taken at its
# first offer.
END_REVIEW_DIR          = $(BUILD_PATH)/iterator_end_review
END_REVIEW_RELEASE_DIR  = $(BUILD_PATH)/iterator_end_review_release
END_REVIEW_RELEASE_RTL  = $(END_REVIEW_RELEASE_DIR)/layout_iterator.sv
END_REVIEW_FILES        = rtl/rndv_pkg.sv rtl/clock_gate.sv sim/ICGx2_ASAP7_75t_L.sv
END_REVIEW_BENCH        = scripts/iterator_end_review_tb.sv
END_REVIEW_TIMEOUT      = 300

# Simulation of one copy of the unit (folder, unit source)
end_review_simulation = cd $(1) && timeout $(END_REVIEW_TIMEOUT) $(call run_simulation,iterator_end_review_tb,\
  $(abspath $(END_REVIEW_FILES) $(2) $(END_REVIEW_BENCH))) > run.log 2>&1

.PHONY: iterator-end-review iterator-end-review-release

iterator-end-review:
	@rm -rf $(END_REVIEW_DIR) && mkdir -p $(END_REVIEW_DIR)
	@$(call end_review_simulation,$(END_REVIEW_DIR),rtl/layout_iterator.sv); \
	 $(call check_verdict,iterator_end_review,$(END_REVIEW_DIR)/run.log,$(END_REVIEW_DIR)/verdict,$(END_REVIEW_DIR)/run.log)

iterator-end-review-release:
	@rm -rf $(END_REVIEW_RELEASE_DIR) && mkdir -p $(END_REVIEW_RELEASE_DIR)
	@git show $(RELEASE_1_2_COMMIT):rtl/layout_iterator.sv > $(END_REVIEW_RELEASE_RTL) \
	  || { echo "iterator-end-review-release: no release 1.2 unit at $(RELEASE_1_2_COMMIT)"; exit 1; }
	@$(call end_review_simulation,$(END_REVIEW_RELEASE_DIR),$(END_REVIEW_RELEASE_RTL)); \
	 if { $(call check_verdict,iterator_end_review,$(END_REVIEW_RELEASE_DIR)/run.log,$(END_REVIEW_RELEASE_DIR)/verdict,$(END_REVIEW_RELEASE_DIR)/run.log); } \
	      > $(END_REVIEW_RELEASE_DIR)/check.out; then \
	   echo "iterator-end-review-release: the release unit passed"; exit 1; \
	 fi; \
	 cat $(END_REVIEW_RELEASE_DIR)/verdict; \
	 if ! grep -qE '^FAIL iterator_end_review: [0-9]+ misses, ' $(END_REVIEW_RELEASE_DIR)/verdict || \
	    grep -qE '^FAIL .*(run ended with status|no verdict)' $(END_REVIEW_RELEASE_DIR)/check.out; then \
	   echo "iterator-end-review-release: the testbench did not reach its verdict"; exit 1; \
	 fi; \
	 counts=$$(sed -nE 's/^FAIL iterator_end_review: ([0-9]+) misses, ([0-9]+) late idles, .*/\1 \2/p' \
	   $(END_REVIEW_RELEASE_DIR)/verdict); \
	 set -- $$counts; \
	 if [ $$# -ne 2 ] || [ "$$1" != "$$2" ]; then \
	   echo "iterator-end-review-release: the release unit failed on more than late idles"; exit 1; \
	 fi; \
	 echo "iterator-end-review-release: the release unit failed on the testbench's verdict, $$2 late idles"
