# -----------------------------------------------------------------------------
# completion_accept.mk : proof of the slot_active clear at completion accept
# -----------------------------------------------------------------------------

# =============================================================================
# Patched unit
# =============================================================================

# The proof runs on message_control as the ECO builds it: a copy of rtl/
# with every ECO patch that changes the unit applied in name order.
ACCEPT_PROOF_DIR      = $(BUILD_PATH)/completion_accept_proof
ACCEPT_PROOF_JOB      = formal/completion_accept_proof.sby
ACCEPT_PROOF_UNIT     = rtl/message_control.sv
ACCEPT_PROOF_PATCHES  = $(sort $(wildcard eco/*.patch))
ACCEPT_PROOF_TIMEOUT  = 120
SBY                  ?= sby

# Patched copy of rtl/ in a folder (folder, target name)
define accept_proof_patch
rm -rf $(1) && mkdir -p $(1)/rtl && cp -p rtl/* $(1)/rtl/
@for patch in $(ACCEPT_PROOF_PATCHES); do \
  awk '/^\+\+\+ /{ sub("^[^/]*/", "", $$2); print $$2 }' $$patch | grep -qxF $(ACCEPT_PROOF_UNIT) || continue; \
  echo "$(2): patch $$patch"; \
  patch -s -p1 --no-backup-if-mismatch -d $(1) -i $(CURDIR)/$$patch < /dev/null \
    || { echo "$(2): $$patch does not apply"; exit 1; }; \
done
endef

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
	@rm -rf $(ACCEPT_PROOF_DIR)/patched $(ACCEPT_PROOF_DIR)/patched_*
	@$(call accept_proof_patch,$(ACCEPT_PROOF_DIR)/patched,$@)
	@status=0; \
	 for task in $(ACCEPT_PROOF_TASKS); do \
	   $(call accept_proof_run,$(ACCEPT_PROOF_DIR)/patched,$(ACCEPT_PROOF_DIR)/patched/$(ACCEPT_PROOF_UNIT),$$task); \
	   result=$(call accept_proof_status,$(ACCEPT_PROOF_DIR)/patched,$$task); \
	   echo "completion-accept-proof: $$task $${result:-ended with no status}"; \
	   [ "$$result" = PASS ] || status=1; \
	 done; \
	 sed -nE 's/.*summary: +reached cover statement [^ .]+\.([^ ]+) at .* (step [0-9]+)$$/completion-accept-proof: \1 at \2/p' \
	   $(ACCEPT_PROOF_DIR)/patched_reach/logfile.txt 2> /dev/null; \
	 exit $$status

# =============================================================================
# Units that must fail
# =============================================================================

# An induction step that fails leaves the task undecided, so each unit runs
# the trace task instead, which checks the same goals and invariants from
# reset. Release 1.4 clears the slot when it is offered and must fail at
# held_active. The mutant takes the finished slots off the active gate's
# enable and must fail at accept_gate. Either must fail at that assertion
# alone.
ACCEPT_PROOF_MUTANT          = formal/active_gate_mutant.patch
ACCEPT_PROOF_RELEASE_RTL     = $(CURDIR)/$(ACCEPT_PROOF_UNIT)
ACCEPT_PROOF_MUTANT_RTL      = $(ACCEPT_PROOF_DIR)/mutant/$(ACCEPT_PROOF_UNIT)
ACCEPT_PROOF_EXPECTED_release = held_active
ACCEPT_PROOF_EXPECTED_mutant  = accept_gate

completion-accept-proof-bad:
	@rm -rf $(ACCEPT_PROOF_DIR)/release $(ACCEPT_PROOF_DIR)/release_* $(ACCEPT_PROOF_DIR)/mutant $(ACCEPT_PROOF_DIR)/mutant_*
	@$(call accept_proof_patch,$(ACCEPT_PROOF_DIR)/mutant,$@)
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
