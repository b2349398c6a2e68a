# Footprint of both levels against release 1.1: outlines, pins, clock entry,
# power grid and spare clusters, compared with the references that
# scripts/footprint.py wrote from the 1.1 layouts. The sign-off runs the
# comparison and its self-test as two of the project's own steps.

FOOTPRINT_OUT ?= $(BUILD)/footprint$(GRADE_SUFFIX)
# outline W is held to its own freeze, the 1.0 GHz grade to release 1.1
FOOTPRINT_TAG := $(if $(filter w,$(GRADE)),w_freeze,1.1)
footprint_reference = signoff/footprint/$(1)_$(FOOTPRINT_TAG).toml

# each level's final DEF and abstracts
FOOTPRINT_DEF_mceq_carrier = $(CARRIER)/final.def
FOOTPRINT_DEF_mceq_top = $(TOP)/final.def
FOOTPRINT_LEF_mceq_carrier = --lef $(CARRIER_VIEWS)/mceq_carrier.lef
FOOTPRINT_LEF_mceq_top = --lef $(TOP_VIEWS)/mceq_top.lef --partition-lef $(CARRIER_VIEWS)/mceq_carrier.lef

# One level against its reference: $(call footprint_compare,LEVEL[,DEF])
footprint_compare = python3 scripts/footprint.py compare --reference $(call footprint_reference,$(1)) --level $(1) \
  --def $(or $(2),$(FOOTPRINT_DEF_$(1))) $(FOOTPRINT_LEF_$(1))

.PHONY: footprint-check footprint-references

# The layouts are not prerequisites, so that the check never sets off the
# flow. A missing file fails the check.
footprint-check:
	mkdir -p $(FOOTPRINT_OUT)
	status=0; \
	$(call footprint_compare,mceq_carrier) > $(FOOTPRINT_OUT)/mceq_carrier.txt || status=1; \
	$(call footprint_compare,mceq_top) > $(FOOTPRINT_OUT)/mceq_top.txt || status=1; \
	cat $(FOOTPRINT_OUT)/mceq_carrier.txt $(FOOTPRINT_OUT)/mceq_top.txt; \
	exit $$status

# The references were written once, on a fresh clone's build of release 1.1
# (make footprint-references BUILD=that build), and are committed. Run on
# any other build, this would move the footprint that later releases are
# held to.
FOOTPRINT_SOURCE ?= release 1.1's layout (commit b79c66c, run r13)
footprint-references:
	mkdir -p $(dir $(call footprint_reference,mceq_carrier))
	python3 scripts/footprint.py extract --level mceq_carrier --def $(FOOTPRINT_DEF_mceq_carrier) \
	  $(FOOTPRINT_LEF_mceq_carrier) --source "$(FOOTPRINT_SOURCE)" -o $(call footprint_reference,mceq_carrier)
	python3 scripts/footprint.py extract --level mceq_top --def $(FOOTPRINT_DEF_mceq_top) \
	  $(FOOTPRINT_LEF_mceq_top) --source "$(FOOTPRINT_SOURCE)" -o $(call footprint_reference,mceq_top)
