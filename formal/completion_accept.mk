# -----------------------------------------------------------------------------
# completion_accept.mk : proof of the slot_active clear at completion accept
# -----------------------------------------------------------------------------

# =============================================================================
# Unit
# =============================================================================

ACCEPT_PROOF_DIR      = $(BUILD_PATH)/completion_accept_proof
ACCEPT_PROOF_JOB      = formal/completion_accept_proof.sby
ACCEPT_PROOF_UNIT     = rtl/message_control.sv
ACCEPT_PROOF_TIMEOUT  = 120
SBY                  ?= sby

# One task of the job on one unit (output prefix, absolute unit source, task)
accept_proof_run = COMPLETION_ACCEPT_UNIT=$(2) timeout $(ACCEPT_PROOF_TIMEOUT) \
  $(SBY) -f --prefix $(1) $(ACCEPT_PROOF_JOB) $(3) > $(1)_$(3).out 2>&1

# Status word that the task wrote, empty if it wrote none
accept_proof_status = $$(cut -d' ' -f1 $(1)_$(2)/status 2> /dev/null)

.PHONY: completion-accept-proof completion-accept-proof-bad

# =============================================================================
# Proof
# =============================================================================

# The accept task must prove the goals by induction, and the reach task must
# reach an accept of an offer that the queue held back, which shows that the
# assumptions leave such a run open. An error, a time-out or an undecided
# task fails.
ACCEPT_PROOF_TASKS    = accept reach

completion-accept-proof:
	@rm -rf $(ACCEPT_PROOF_DIR)/head $(ACCEPT_PROOF_DIR)/head_* && mkdir -p $(ACCEPT_PROOF_DIR)
	@status=0; \
	 for task in $(ACCEPT_PROOF_TASKS); do \
	   $(call accept_proof_run,$(ACCEPT_PROOF_DIR)/head,$(CURDIR)/$(ACCEPT_PROOF_UNIT),$$task); \
	   result=$(call accept_proof_status,$(ACCEPT_PROOF_DIR)/head,$$task); \
	   echo "completion-accept-proof: $$task $${result:-ended with no status}"; \
	   [ "$$result" = PASS ] || status=1; \
	 done; \
	 sed -nE 's/.*summary: +reached cover statement [^ .]+\.([^ ]+) at .* (step [0-9]+)$$/completion-accept-proof: \1 at \2/p' \
	   $(ACCEPT_PROOF_DIR)/head_reach/logfile.txt 2> /dev/null; \
	 exit $$status

# =============================================================================
# Units that must fail
# =============================================================================

# An induction step that fails leaves the task undecided, so each unit runs
# the trace task instead, which checks the same goals and invariants from
# reset. Release 1.4, whose unit is taken from its commit, clears the slot
# when it is offered and must fail at held_active. The mutant takes the
# finished slots off the active gate's enable and must fail at accept_gate.
# Either must fail at that assertion alone.
ACCEPT_PROOF_MUTANT          = formal/active_gate_mutant.patch
ACCEPT_PROOF_RELEASE_COMMIT  = 1dd4232
ACCEPT_PROOF_RELEASE_RTL     = $(ACCEPT_PROOF_DIR)/release/$(ACCEPT_PROOF_UNIT)
ACCEPT_PROOF_MUTANT_RTL      = $(ACCEPT_PROOF_DIR)/mutant/$(ACCEPT_PROOF_UNIT)
ACCEPT_PROOF_EXPECTED_release = held_active
ACCEPT_PROOF_EXPECTED_mutant  = accept_gate

completion-accept-proof-bad:
	@rm -rf $(ACCEPT_PROOF_DIR)/release $(ACCEPT_PROOF_DIR)/release_* $(ACCEPT_PROOF_DIR)/mutant $(ACCEPT_PROOF_DIR)/mutant_*
	@mkdir -p $(dir $(ACCEPT_PROOF_RELEASE_RTL)) $(dir $(ACCEPT_PROOF_MUTANT_RTL))
	@git cat-file -e $(ACCEPT_PROOF_RELEASE_COMMIT)^{commit} 2> /dev/null \
	  || { echo "completion-accept-proof-bad: commit $(ACCEPT_PROOF_RELEASE_COMMIT) is not in this clone"; exit 1; }
	@git show $(ACCEPT_PROOF_RELEASE_COMMIT):$(ACCEPT_PROOF_UNIT) > $(ACCEPT_PROOF_RELEASE_RTL)
	@cp $(ACCEPT_PROOF_UNIT) $(ACCEPT_PROOF_MUTANT_RTL)
	@patch -s --no-backup-if-mismatch $(ACCEPT_PROOF_MUTANT_RTL) $(ACCEPT_PROOF_MUTANT) < /dev/null \
	  || { echo "completion-accept-proof-bad: the mutant does not apply"; exit 1; }
	@status=0; \
	 for unit in release mutant; do \
	   case $$unit in \
	     release) source=$(ACCEPT_PROOF_RELEASE_RTL); expected=$(ACCEPT_PROOF_EXPECTED_release) ;; \
	     mutant)  source=$(ACCEPT_PROOF_MUTANT_RTL);  expected=$(ACCEPT_PROOF_EXPECTED_mutant) ;; \
	   esac; \
	   $(call accept_proof_run,$(ACCEPT_PROOF_DIR)/$${unit},$$source,trace); \
	   result=$(call accept_proof_status,$(ACCEPT_PROOF_DIR)/$${unit},trace); \
	   if [ "$$result" != FAIL ]; then \
	     echo "completion-accept-proof-bad: $$unit ended with $${result:-no status}"; status=1; continue; \
	   fi; \
	   failed=$$(sed -nE 's/.*summary: +failed assertion [^ .]+\.([^ ]+) at .*/\1/p' \
	     $(ACCEPT_PROOF_DIR)/$${unit}_trace/logfile.txt | sort -u | paste -sd, -); \
	   step=$$(sed -nE 's/.*summary: +failed assertion .* (step [0-9]+)$$/\1/p' \
	     $(ACCEPT_PROOF_DIR)/$${unit}_trace/logfile.txt | head -n 1); \
	   if [ "$$failed" != "$$expected" ]; then \
	     echo "completion-accept-proof-bad: $$unit failed at '$${failed:-no assertion}', expected $$expected"; status=1; \
	   else \
	     echo "completion-accept-proof-bad: $$unit failed as expected at $$failed $$step"; \
	   fi; \
	 done; \
	 exit $$status
