# ============================================================================
# mutant_proof.mk : formal checks of mutant 23 and their fault runs
# ============================================================================

MUTANT_PROOF_BUILD   ?= build/mutant_proof
MUTANT_PROOF_TIMEOUT ?= 3600
MUTANT_PROOF_DEPTH   ?= 25

MUTANT_PROOF = python3 checks/mutant_proof.py --build $(MUTANT_PROOF_BUILD) --timeout $(MUTANT_PROOF_TIMEOUT)

MUTANT_PROOF_TASKS = cone bounded after-reset lane-zero functional job-end

.PHONY: mutant-proof $(foreach task,$(MUTANT_PROOF_TASKS),mutant-proof-$(task) mutant-proof-$(task)-fault)

# Every check and every fault run
mutant-proof: $(foreach task,$(MUTANT_PROOF_TASKS),mutant-proof-$(task) mutant-proof-$(task)-fault)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Ports and macro pins in the forward cone of single_rsp_d
mutant-proof-cone:
	$(MUTANT_PROOF) --task cone

# Every property from the first core reset on, bounded
mutant-proof-bounded:
	$(MUTANT_PROOF) --task bounded --depth $(MUTANT_PROOF_DEPTH)

# Nothing loaded during core reset reaches a written partial sum or a
# stream beat, given the two lemmas below
mutant-proof-after-reset:
	$(MUTANT_PROOF) --task after_reset

# Lane 0 takes part in every issued sample
mutant-proof-lane-zero:
	$(MUTANT_PROOF) --task lane_zero

# A functional stage-1 load never takes the changed bit, given the two
# lemmas of the job-end check and that no burst is outstanding while the
# core is idle
mutant-proof-functional:
	$(MUTANT_PROOF) --task functional

# A job ends with every sample issued and its single reads closed, and the
# single-read path stays quiet while the core is idle, given that no burst
# is outstanding then
mutant-proof-job-end:
	$(MUTANT_PROOF) --task job_end

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------

# Each passes only when its check fails on the damaged copy:
#   cone         stream keep bits taken from the data
#   bounded      sampler lanes loaded without the issue valid bit
#   after-reset  column sum register loaded one stage early
#   lane-zero    lane enable compared with < in place of <=
#   functional   single-read data ready from reset and job start on
#   job-end      output FIFO read without its empty check
$(foreach task,$(MUTANT_PROOF_TASKS),mutant-proof-$(task)-fault): mutant-proof-%-fault:
	$(MUTANT_PROOF) --task $(subst -,_,$*) --fault $(if $(filter bounded,$*),--depth $(MUTANT_PROOF_DEPTH))
