# Command lines of the unit equivalence checks in flow/unit_equivalence.mk.

# the level's job, on the make run's threads: UNIT_EQUIV_JOB TOP CLOCK
UNIT_EQUIV_JOB = $(EQUIV_JOB) $(1) $(2) | sed 's/^threads: .*/threads: $(THREADS)/'

# the last line of a run that proves the two equal, and of one that finds them apart
UNIT_EQUIV_PASS = Verdict: EQUIVALENT (exit 0)
UNIT_EQUIV_FAIL = Verdict: NOT-EQUIVALENT (exit 1)
