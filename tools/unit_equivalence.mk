# Command lines of the unit equivalence checks in flow/unit_equivalence.mk.

# The level's job, guided by the stages of two syntheses, the candidate
# RTL's and the reference RTL's: UNIT_EQUIV_JOB TOP CLOCK CANDIDATE_STAGES
# REFERENCE_STAGES. With the candidate's stages alone, whose first stage is
# the changed RTL, the checker left 1,428 points undecided at 600 s, the
# butterfly's products among them. With both it took up to 540 s of the 600,
# so the budget is 1800 s.
UNIT_EQUIV_JOB = $(EQUIV_JOB) $(1) $(2) | sed -e "s|^hints: .*|hints: ['$(3)', '$(4)']|" \
  -e 's/^threads: .*/threads: $(THREADS)/' -e 's/^budget_wall_s: .*/budget_wall_s: 1800/'

# the last line of a run that proves the two equal, and of one that finds them apart
UNIT_EQUIV_PASS = Verdict: EQUIVALENT (exit 0)
UNIT_EQUIV_FAIL = Verdict: NOT EQUIVALENT (exit 1)
