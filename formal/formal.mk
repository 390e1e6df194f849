# -----------------------------------------------------------------------------
# formal.mk : proofs of the layout iterator behind its own gate
# -----------------------------------------------------------------------------

# =============================================================================
# Idle iterator at a closed gate
# =============================================================================

# The hold task must show that no flop changes at the edges that the closed
# gate takes away, and the invariant task that the one state condition it
# assumes holds in every cycle from reset. An error, a time-out or an
# undecided task fails.
IDLE_PROOF_DIR      = $(BUILD_PATH)/iterator_idle_proof
IDLE_PROOF_JOB      = formal/iterator_idle_proof.sby
IDLE_PROOF_RTL     ?= rtl/layout_iterator.sv
IDLE_PROOF_TASKS    = hold invariant
IDLE_PROOF_TIMEOUT  = 300
SBY                ?= sby

# One task of the job on one unit (output prefix, unit source, task)
idle_proof_run = ITERATOR_IDLE_UNIT=$(abspath $(2)) timeout $(IDLE_PROOF_TIMEOUT) \
  $(SBY) -f --prefix $(1) $(IDLE_PROOF_JOB) $(3) > $(1)_$(3).out 2>&1

# Status word that the task wrote, empty if it wrote none
idle_proof_status = $$(cut -d' ' -f1 $(1)_$(2)/status 2> /dev/null)

.PHONY: iterator-idle-proof iterator-idle-proof-bad

iterator-idle-proof:
	@rm -rf $(IDLE_PROOF_DIR)/rtl $(IDLE_PROOF_DIR)/rtl_* && mkdir -p $(IDLE_PROOF_DIR)
	@status=0; \
	 for task in $(IDLE_PROOF_TASKS); do \
	   $(call idle_proof_run,$(IDLE_PROOF_DIR)/rtl,$(IDLE_PROOF_RTL),$$task); \
	   result=$(call idle_proof_status,$(IDLE_PROOF_DIR)/rtl,$$task); \
	   echo "iterator-idle-proof: $$task $${result:-ended with no status}"; \
	   [ "$$result" = PASS ] || status=1; \
	 done; \
	 grep -h 'flops of' $(IDLE_PROOF_DIR)/rtl_hold/model/design.log 2> /dev/null | sed 's/^\\/iterator-idle-proof: /'; \
	 exit $$status

# A mutant that reloads the remote address in every idle cycle must fail the
# hold task at the first closed edge, and on that flop alone.
IDLE_PROOF_MUTANT      = formal/idle_load_mutant.patch
IDLE_PROOF_MUTANT_RTL  = $(IDLE_PROOF_DIR)/mutant/layout_iterator.sv
IDLE_PROOF_EXPECTED    = u_iterator.remote_address step 1

iterator-idle-proof-bad:
	@rm -rf $(IDLE_PROOF_DIR)/mutant* && mkdir -p $(IDLE_PROOF_DIR)/mutant
	@patch -s -o $(IDLE_PROOF_MUTANT_RTL) $(IDLE_PROOF_RTL) $(IDLE_PROOF_MUTANT) < /dev/null \
	  || { echo "iterator-idle-proof-bad: the mutant does not apply"; exit 1; }
	@$(call idle_proof_run,$(IDLE_PROOF_DIR)/mutant,$(IDLE_PROOF_MUTANT_RTL),hold); \
	 result=$(call idle_proof_status,$(IDLE_PROOF_DIR)/mutant,hold); \
	 if [ "$$result" != FAIL ]; then \
	   echo "iterator-idle-proof-bad: the mutant ended with $${result:-no status}"; exit 1; \
	 fi; \
	 failed=$$(sed -nE 's/.*summary: +failed assertion .* at flop ([^ ]+) (step [0-9]+)$$/\1 \2/p' \
	   $(IDLE_PROOF_DIR)/mutant_hold/logfile.txt | sort -u | paste -sd, -); \
	 if [ "$$failed" != "$(IDLE_PROOF_EXPECTED)" ]; then \
	   echo "iterator-idle-proof-bad: failed at '$${failed:-no flop}', expected $(IDLE_PROOF_EXPECTED)"; exit 1; \
	 fi; \
	 echo "iterator-idle-proof-bad: the mutant failed as expected at $$failed"
