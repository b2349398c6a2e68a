# Command lines of the butterfly corner proofs in flow/corner_equivalence.mk.

# Proof job in prove mode with a free clock: $(call corner_proof_job,TOP,READ_OPTIONS,FILES)
# Counterexamples are replayed in z3, since the installed Yices can pass a
# false property on wide words.
corner_proof_job = printf '%s\n' '[options]' 'mode prove' 'multiclock on' 'aigsmt z3' 'timeout $(CORNER_PROOF_WALL_S)' '' \
  '[engines]' 'abc pdr' '' \
  '[script]' 'read_slang --top $(1) $(2) $(notdir $(3))' 'prep -top $(1)' '' \
  '[files]' $(abspath $(3))

# the miter parameter that drops the assumption
CORNER_NO_ASSUMPTION = -G ASSUME_NO_CORNER=0

CORNER_PROOF_WALL_S = 1800

# run of one job, in the job's folder: $(call corner_proof,JOB)
corner_proof = sby -f $(1)

# the last line of a proved job and of one with a counterexample, and the
# line that names a failed assertion: $(call corner_failed_assertion,TOP.LABEL)
CORNER_PROOF_PASS = DONE (PASS, rc=0)
CORNER_PROOF_FAIL = DONE (FAIL, rc=2)
corner_failed_assertion = summary:   failed assertion $(1) at
