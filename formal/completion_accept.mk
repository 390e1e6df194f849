# -----------------------------------------------------------------------------
# completion_accept.mk : proof of the slot_active clear at completion accept
# -----------------------------------------------------------------------------

# =============================================================================
# Unit
# =============================================================================

ACCEPT_PROOF_DIR      = $(BUILD_PATH)/completion_accept_proof
ACCEPT_PROOF_JOB      = formal/completion_accept_proof.sby
ACCEPT_PROOF_UNIT     = rtl/message_control.sv
ACCEPT_PROOF_TIMEOUT  = 1800
SBY                  ?= sby
SMTBMC               ?= yosys-smtbmc

# One task of the job on one unit (output prefix, absolute unit source, task)
accept_proof_run = COMPLETION_ACCEPT_UNIT=$(2) timeout $(ACCEPT_PROOF_TIMEOUT) \
  $(SBY) -f -d $(1)_$(3) $(ACCEPT_PROOF_JOB) $(3) > $(1)_$(3).out 2>&1

# Status word that the task wrote, empty if it wrote none
accept_proof_status = $$(cut -d' ' -f1 $(1)_$(2)/status 2> /dev/null)

# Assertion and step that a failed task reports
accept_proof_failed = $$(sed -nE 's/.*summary: +failed assertion [^ .]+\.([^ ]+) at .*/\1/p' \
  $(1)_$(2)/logfile.txt 2> /dev/null | sort -u | paste -sd, -)
accept_proof_step = $$(sed -nE 's/.*summary: +failed assertion .* (step [0-9]+)$$/\1/p' \
  $(1)_$(2)/logfile.txt 2> /dev/null | head -n 1)

.PHONY: completion-accept-proof completion-accept-proof-bad

# =============================================================================
# Proof
# =============================================================================

# The accept task must prove the goals by induction, and the reach task must
# fail at accept_after_wait alone, whose trace is an accept of an offer that
# the queue held back and shows that the assumptions leave such a run open.
# The two tasks run side by side. An error, a time-out or an undecided task
# fails.
completion-accept-proof:
	@rm -rf $(ACCEPT_PROOF_DIR)/head $(ACCEPT_PROOF_DIR)/head_* && mkdir -p $(ACCEPT_PROOF_DIR)
	@for task in accept reach; do \
	   $(call accept_proof_run,$(ACCEPT_PROOF_DIR)/head,$(CURDIR)/$(ACCEPT_PROOF_UNIT),$$task) & \
	 done; \
	 wait; \
	 status=0; \
	 result=$(call accept_proof_status,$(ACCEPT_PROOF_DIR)/head,accept); \
	 echo "completion-accept-proof: accept $${result:-ended with no status}"; \
	 [ "$$result" = PASS ] || status=1; \
	 result=$(call accept_proof_status,$(ACCEPT_PROOF_DIR)/head,reach); \
	 failed=$(call accept_proof_failed,$(ACCEPT_PROOF_DIR)/head,reach); \
	 if [ "$$result" = FAIL ] && [ "$$failed" = accept_after_wait ]; then \
	   echo "completion-accept-proof: reach PASS"; \
	   echo "completion-accept-proof: accept_after_wait at $(call accept_proof_step,$(ACCEPT_PROOF_DIR)/head,reach)"; \
	 elif [ "$$result" = FAIL ]; then \
	   echo "completion-accept-proof: reach failed at '$${failed:-no assertion}', expected accept_after_wait"; status=1; \
	 elif [ "$$result" = PASS ]; then \
	   echo "completion-accept-proof: reach proved that no held-back offer is accepted"; status=1; \
	 else \
	   echo "completion-accept-proof: reach ended with $${result:-no status}"; status=1; \
	 fi; \
	 exit $$status

# =============================================================================
# Units that must fail
# =============================================================================

# An induction step that fails leaves the task undecided, so each unit runs
# the trace task instead, which checks the same goals and invariants and fails
# with a trace from reset. Release 1.4, whose unit is taken from its commit,
# clears the slot when it is offered and must fail at held_active. The mutant
# takes the finished slots off the active gate's enable and must fail at
# accept_gate. Either must fail at that assertion alone.
#
# The trace ends where the search first met a failed assertion, which need not
# be the first step that fails, so the trace is checked again from reset and
# the first step that fails is taken. The two units run side by side.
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
	@$(call accept_proof_run,$(ACCEPT_PROOF_DIR)/release,$(ACCEPT_PROOF_RELEASE_RTL),trace) & \
	 $(call accept_proof_run,$(ACCEPT_PROOF_DIR)/mutant,$(ACCEPT_PROOF_MUTANT_RTL),trace) & \
	 wait; \
	 status=0; \
	 for unit in release mutant; do \
	   case $$unit in \
	     release) expected=$(ACCEPT_PROOF_EXPECTED_release) ;; \
	     mutant)  expected=$(ACCEPT_PROOF_EXPECTED_mutant) ;; \
	   esac; \
	   result=$(call accept_proof_status,$(ACCEPT_PROOF_DIR)/$${unit},trace); \
	   if [ "$$result" != FAIL ]; then \
	     echo "completion-accept-proof-bad: $$unit ended with $${result:-no status}"; status=1; continue; \
	   fi; \
	   work=$(ACCEPT_PROOF_DIR)/$${unit}_trace; \
	   last=$(call accept_proof_step,$(ACCEPT_PROOF_DIR)/$${unit},trace); \
	   if [ -z "$$last" ]; then \
	     echo "completion-accept-proof-bad: $$unit failed with no trace"; status=1; continue; \
	   fi; \
	   (cd $$work && timeout $(ACCEPT_PROOF_TIMEOUT) $(SMTBMC) -s z3 --noprogress -t 0:$$(( $${last#step } + 1 )) \
	     --yw engine_0/trace.yw model/design_smt2.smt2) > $$work/first_failure.txt 2>&1; \
	   failed=$$(sed -nE 's/.*Assert failed in [^:]+: ([^ ]+)$$/\1/p' $$work/first_failure.txt | sort -u | paste -sd, -); \
	   step=$$(sed -nE 's/.*Checking assertions in (step [0-9]+)\.\.$$/\1/p' $$work/first_failure.txt | tail -n 1); \
	   if [ "$$failed" != "$$expected" ]; then \
	     echo "completion-accept-proof-bad: $$unit failed at '$${failed:-no assertion}', expected $$expected"; status=1; \
	   else \
	     echo "completion-accept-proof-bad: $$unit failed as expected at $$failed $$step"; \
	   fi; \
	 done; \
	 exit $$status
