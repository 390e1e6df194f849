# -----------------------------------------------------------------------------
# measure_bands.mk : cell area and route usage by floorplan band
# -----------------------------------------------------------------------------

# =============================================================================
# Inputs
# =============================================================================

# The routed layout of this build unless others are named
MEASURE_DATABASE ?= $(STAGE_DIR)/9_final.odb
MEASURE_GUIDES   ?= $(STAGE_DIR)/7_global_route.odb
MEASURE_NETLIST  ?= $(NETLIST)
MEASURE_DIR      ?= $(BUILD_PATH)/measure
MEASURE_REPORT   ?= $(MEASURE_DIR)/bands.rpt
MEASURE_TIMEOUT   = 1800

# =============================================================================
# Report
# =============================================================================

# Routed database, global-route database, report. The report is kept only
# when every cell was given a kind, and otherwise stays beside as .next with
# the unrecognized cells listed.
measure_bands = for file in $(1) $(2) $(MEASURE_NETLIST); do \
                  test -f $$file || { echo "measure-bands: no file $$file"; exit 1; }; \
                done; \
                mkdir -p $(dir $(3)) && rm -f $(3) $(3).next && \
                cd $(dir $(3)) && STAGE_IN=$(abspath $(1)) GUIDE_IN=$(abspath $(2)) \
                  NETLIST=$(abspath $(MEASURE_NETLIST)) REPORT_FILE=$(abspath $(3)).next timeout $(MEASURE_TIMEOUT) \
                  $(call run_layout,$(FLOW_DIR)/measure_bands.tcl,$(dir $(abspath $(3)))bands.log) \
                  > /dev/null || { tail -30 $(dir $(abspath $(3)))bands.log; exit 1; }; \
                grep -q "^end of report" $(3).next || { echo "measure-bands: report cut short"; exit 1; }; \
                if grep "^unrecognized kind" $(3).next; then \
                  echo "measure-bands: cells of no known kind, see $(3).next"; exit 1; \
                fi; \
                mv $(3).next $(3)

.PHONY: measure-bands measure-bands-bad

measure-bands:
	@$(call measure_bands,$(MEASURE_DATABASE),$(MEASURE_GUIDES),$(MEASURE_REPORT))
	@sed -n '/^1 Bands/,/^3 /p' $(MEASURE_REPORT) | grep -v "^3 "

# =============================================================================
# Faulty layouts
# =============================================================================

# Copies of the layout without its macros and with one cell renamed to a
# kind that the script does not know. Each must fail for its own reason.
MEASURE_BAD_DIR    = $(BUILD_PATH)/measure_bad
MEASURE_BAD_CASES  = no_macros unknown_kind
MEASURE_REASON_no_macros    = no macro in
MEASURE_REASON_unknown_kind = unrecognized kind: probe_cell_<n>

measure-bands-bad:
	@rm -rf $(MEASURE_BAD_DIR) && mkdir -p $(MEASURE_BAD_DIR)
	@cd $(MEASURE_BAD_DIR) && STAGE_IN=$(abspath $(MEASURE_DATABASE)) FAULT_DIR=$(MEASURE_BAD_DIR) \
	  timeout $(MEASURE_TIMEOUT) $(call run_layout,$(CURDIR)/scripts/measure_bands_faults.tcl,$(MEASURE_BAD_DIR)/faults.log) \
	  > /dev/null || { tail -30 $(MEASURE_BAD_DIR)/faults.log; exit 1; }
	@wrong=""; \
	$(foreach case,$(MEASURE_BAD_CASES),\
	  log=$(MEASURE_BAD_DIR)/$(case).out; \
	  if ( $(call measure_bands,$(MEASURE_BAD_DIR)/$(case).odb,$(MEASURE_GUIDES),$(MEASURE_BAD_DIR)/$(case)/bands.rpt) ) \
	       > $$log 2>&1; then \
	    wrong="$$wrong $(case)(passed)"; \
	  fi; \
	  echo "$(case): $$(grep -m1 -F '$(MEASURE_REASON_$(case))' $$log)"; \
	  grep -q -F '$(MEASURE_REASON_$(case))' $$log || wrong="$$wrong $(case)(other reason)"; \
	  test ! -e $(MEASURE_BAD_DIR)/$(case)/bands.rpt || wrong="$$wrong $(case)(kept a report)";) \
	if [ -n "$$wrong" ]; then echo "measure-bands-bad: wrong on faulty layouts:$$wrong"; exit 1; fi; \
	echo "measure-bands-bad: each faulty layout was refused for its own reason"
