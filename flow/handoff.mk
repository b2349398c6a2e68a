# Hand-off of both levels to chip integration, into $(BUILD)/handoff, and a
# speed grade's into $(BUILD)/handoff_GRADE. It runs after make signoff and
# builds no more than missing views, parasitics and constraints. Included
# from the Makefile after the sign-off's include, whose INSERTION_TABLE and
# FLAT_TIMING_EXCERPT name the grade's last run's records.

HANDOFF := $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_CHECKS := $(BUILD)/handoff_checks$(GRADE_SUFFIX)
HANDOFF_COMMIT ?= $(shell git describe --always --dirty --abbrev=12 2>/dev/null)
SIGNOFF_OUT ?= $(BUILD)/signoff
HANDOFF_ROLES := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_TAGS := $(foreach mode,$(HANDOFF_MODES),$(foreach role,$(HANDOFF_ROLES),$(mode)_$(role)))
role_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
tag_mode = $(firstword $(subst _, ,$(1)))
tag_role = $(lastword $(subst _, ,$(1)))

# The hand-off parasitics, constraints and their read-back run in OpenROAD,
# whose extractor and timer the sign-off uses (scripts/handoff_spef.tcl).
HANDOFF_TIMER := openroad -no_splash -threads $(THREADS) -exit
HANDOFF_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST))

# Run-time copies of the kit's sequential Liberty without the condition on
# the clock gates' clock arc (see scripts/handoff_libraries.tcl). A kit whose gates
# carry no such condition stops the copy.
SEQUENTIAL_LIBERTY := $(BUILD)/handoff_liberty
ICG_CONDITION := when : "(ENA) + (!ENA \* SE)";
SEQUENTIAL_COPIES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,\
  $(SEQUENTIAL_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(SEQUENTIAL_LIBERTY)/%.lib: $(KIT)/lib/NLDM/%.lib
	mkdir -p $(@D)
	grep -q '$(ICG_CONDITION)' $<
	sed 's/$(ICG_CONDITION)//' $< > $@

# The routed levels, which only the flow and make signoff build.
HANDOFF_LAYOUTS := $(foreach level,$(CARRIER) $(TOP),$(addprefix $(level)/final.,odb def v gds))

# One level's hand-off parasitics, constraints and read-back:
# $(call handoff_level,NAME,SHORT NAME,BUILD FOLDER,CONSTRAINTS,VIEWS,
#   TOP ONLY: ENVIRONMENT, PREREQUISITES AND PARTITION VIEW PREFIX)
define handoff_level
$(1)_HANDOFF := $(3)/handoff

$$($(1)_HANDOFF)/$(1)_slow.spef $$($(1)_HANDOFF)/$(1)_typical.spef $$($(1)_HANDOFF)/$(1)_fast.spef &: \
  $(3)/final.def scripts/handoff_spef.tcl flow/common/kit.tcl $(7)
	mkdir -p $$($(1)_HANDOFF)
	$(6) DEF=$(3)/final.def SPEF=$$($(1)_HANDOFF)/$(1)_slow.spef $$(HANDOFF_TIMER) scripts/handoff_spef.tcl \
	  > $$($(1)_HANDOFF)/spef.log 2>&1 || { tail -5 $$($(1)_HANDOFF)/spef.log; exit 1; }
	cp $$($(1)_HANDOFF)/$(1)_slow.spef $$($(1)_HANDOFF)/$(1)_typical.spef
	cp $$($(1)_HANDOFF)/$(1)_slow.spef $$($(1)_HANDOFF)/$(1)_fast.spef

$$($(1)_HANDOFF)/$(1)_%.sdc: $(3)/final.def $$($(1)_HANDOFF)/$(1)_slow.spef scripts/handoff_sdc.tcl scripts/handoff_libraries.tcl $(4) $(7) \
  $$(SEQUENTIAL_COPIES)
	SEQUENTIAL_LIBERTY=$$(SEQUENTIAL_LIBERTY) $(6) $(if $(strip $(8)),PARTITION_LIB=$(strip $(8))_$$(call tag_role,$$*).lib) \
	  LEVEL=$(2) MODE=$$(call tag_mode,$$*) CORNER=$$(call role_corner,$$(call tag_role,$$*)) DEF=$(3)/final.def \
	  SPEF=$$($(1)_HANDOFF)/$(1)_$$(call tag_role,$$*).spef SDC=$$@ $$(HANDOFF_TIMER) scripts/handoff_sdc.tcl \
	  > $$($(1)_HANDOFF)/sdc_$$*.log 2>&1 || { tail -5 $$($(1)_HANDOFF)/sdc_$$*.log; exit 1; }

$$($(1)_HANDOFF)/readback_%.log: $$($(1)_HANDOFF)/$(1)_%.sdc $(5)/$(1).v scripts/handoff_readback.tcl scripts/handoff_libraries.tcl
	SEQUENTIAL_LIBERTY=$$(SEQUENTIAL_LIBERTY) $(6) $(if $(strip $(8)),PARTITION_LIB=$(strip $(8))_$$(call tag_role,$$*).lib) \
	  LEVEL=$(2) MODE=$$(call tag_mode,$$*) CORNER=$$(call role_corner,$$(call tag_role,$$*)) NETLIST=$(5)/$(1).v \
	  SPEF=$$($(1)_HANDOFF)/$(1)_$$(call tag_role,$$*).spef SDC=$$< REPORT=$$($(1)_HANDOFF)/readback_$$*.txt \
	  $$(HANDOFF_TIMER) scripts/handoff_readback.tcl > $$@.part 2>&1 || { tail -5 $$@.part; exit 1; }
	mv $$@.part $$@

$(1)_HANDOFF_SDC := $$(foreach tag,$$(HANDOFF_TAGS),$$($(1)_HANDOFF)/$(1)_$$(tag).sdc)
$(1)_HANDOFF_SPEF := $$(foreach role,$$(HANDOFF_ROLES),$$($(1)_HANDOFF)/$(1)_$$(role).spef)
$(1)_READBACK := $$(foreach tag,$$(HANDOFF_TAGS),$$($(1)_HANDOFF)/readback_$$(tag).log)
$(1)_VIEWS := $(5)/$(1).lef $(5)/$(1).v $$(foreach role,$$(HANDOFF_ROLES),$(5)/$(1)_$$(role).lib)

# hand-off folder entries of the level: NAME=SOURCE
$(1)_HANDOFF_ITEMS := $(1)/$(1).gds=$(3)/final.gds \
  $$(foreach file,$$($(1)_VIEWS) $$($(1)_HANDOFF_SPEF) $$($(1)_HANDOFF_SDC),$(1)/$$(notdir $$(file))=$$(file))
endef

$(eval $(call handoff_level,mceq_carrier,carrier,$(CARRIER),$(CARRIER_SDC),$(CARRIER_VIEWS)))
$(eval $(call handoff_level,mceq_top,top,$(TOP),$(TOP_SDC),$(TOP_VIEWS),PARTITION_LEF=$(PARTITION_LEF),\
  $(PARTITION_LEF) $(foreach role,$(HANDOFF_ROLES),$(CARRIER_VIEWS)/mceq_carrier_$(role).lib),\
  $(CARRIER_VIEWS)/mceq_carrier))

.PHONY: handoff handoff-collect handoff-views-check handoff-readback handoff-view-timing handoff-view-timing-selftest \
  handoff-check-selftest

# A level that is missing or older than its sources stops the hand-off here,
# before make would rebuild it.
handoff:
	+$(HANDOFF_MAKE) --question $(HANDOFF_LAYOUTS) \
	  || { echo "handoff: a routed level is missing or out of date; run make signoff first" >&2; exit 1; }
	+$(HANDOFF_MAKE) handoff-collect

# Items whose figures rest on the SRAM's typical-only view are marked in the
# manifest.
SRAM_ESTIMATE := estimate where a path or clock pin reaches fakeram_256x64, whose only view is typical \
  (derated at SS and FF)
HANDOFF_ESTIMATES := *.lib *.sdc insertion_table.* flat_timing_excerpt.*

handoff-collect: handoff-views-check handoff-readback
	python3 scripts/handoff.py collect --out $(HANDOFF) --commit '$(HANDOFF_COMMIT)' \
	  $(foreach pattern,$(HANDOFF_ESTIMATES),--estimate '$(pattern)=$(SRAM_ESTIMATE)') \
	  $(mceq_carrier_HANDOFF_ITEMS) $(mceq_top_HANDOFF_ITEMS) \
	  insertion_table$(suffix $(INSERTION_TABLE))=$(INSERTION_TABLE) \
	  flat_timing_excerpt$(suffix $(FLAT_TIMING_EXCERPT))=$(FLAT_TIMING_EXCERPT)

# every level's LEF, netlist and Liberty name the same ports
handoff-views-check: $(mceq_carrier_VIEWS) $(mceq_top_VIEWS) scripts/check_views.py
	mkdir -p $(HANDOFF_CHECKS)
	for level in mceq_carrier:$(CARRIER_VIEWS) mceq_top:$(TOP_VIEWS); do \
	  name=$${level%%:*}; views=$${level#*:}; \
	  python3 scripts/check_views.py $$name --lef $$views/$$name.lef --netlist $$views/$$name.v \
	    $(foreach role,$(HANDOFF_ROLES),--liberty $(role)=$$views/$${name}_$(role).lib) \
	    > $(HANDOFF_CHECKS)/views_$$name.txt || { cat $(HANDOFF_CHECKS)/views_$$name.txt; exit 1; }; \
	  tail -n 1 $(HANDOFF_CHECKS)/views_$$name.txt; \
	done

# Each read-back against the last sign-off run of its level, in
# $(SIGNOFF_OUT)/LEVEL/report.json under the level's configuration name,
# within 1 ps.
handoff-readback: $(mceq_carrier_READBACK) $(mceq_top_READBACK)
	mkdir -p $(HANDOFF_CHECKS)
	failed=0; \
	for level in $(CARRIER_NAME):$(CARRIER) $(TOP_NAME):$(TOP); do \
	  name=$${level%%:*}; folder=$${level#*:}; \
	  python3 scripts/handoff.py readback $$name --report $(SIGNOFF_OUT)/$$name/report.json \
	    --layout $$folder/final.def $(foreach tag,$(HANDOFF_TAGS),$$folder/handoff/readback_$(tag).log) \
	    > $(HANDOFF_CHECKS)/readback_$$name.txt || { grep '^FAIL' $(HANDOFF_CHECKS)/readback_$$name.txt; failed=1; }; \
	  tail -n 1 $(HANDOFF_CHECKS)/readback_$$name.txt; \
	done; \
	exit $$failed

# The top's slow Liberty timed as a macro against the flat design, port by
# port, in the functional mode that the view was written in. The flat side
# is timed afresh with the flat parasitics on every call.
VIEW_TIMING := $(HANDOFF_CHECKS)/view_timing
$(VIEW_TIMING)/flat_func.tsv $(VIEW_TIMING)/flat_func.sdc &: $(FLAT_FILES) scripts/view_timing.tcl scripts/flat_design.tcl
	mkdir -p $(VIEW_TIMING)
	DESIGN=flat MODE=func CONSTRAINTS_DUMP=$(VIEW_TIMING)/flat_func.sdc SLACKS=$(VIEW_TIMING)/flat_func.tsv \
	  $(FLAT_INPUTS) $(PNR) scripts/view_timing.tcl > $(VIEW_TIMING)/flat_func.log 2>&1 \
	  || { tail -5 $(VIEW_TIMING)/flat_func.log; exit 1; }

# $(call view_macro,LIBERTY,FOLDER): the view as a macro under the flat
# session's clocks and budgets, into FOLDER/view_func.tsv
define view_macro
mkdir -p $(2)
DESIGN=macro MODE=func CONSTRAINTS_DUMP=$(VIEW_TIMING)/flat_func.sdc SLACKS=$(2)/view_func.tsv \
  VIEW=$(1) NETLIST=$(TOP_VIEWS)/mceq_top.v WRAPPER=$(2)/wrapper.v \
  $(PNR) scripts/view_timing.tcl > $(2)/view_func.log 2>&1 || { tail -5 $(2)/view_func.log; exit 1; }
endef

handoff-view-timing: $(VIEW_TIMING)/flat_func.tsv $(TOP_VIEWS)/mceq_top_slow.lib $(TOP_VIEWS)/mceq_top.v
	$(call view_macro,$(TOP_VIEWS)/mceq_top_slow.lib,$(VIEW_TIMING))
	python3 scripts/handoff.py view-timing --flat $(VIEW_TIMING)/flat_func.tsv --macro $(VIEW_TIMING)/view_func.tsv \
	  | tee $(VIEW_TIMING)/view_timing.txt

# The view timing must fail on a copy of the slow view whose setup arc at
# smp_valid[0] is 20 ps longer, rise and fall, and on that port alone.
VIEW_SELFTEST := $(VIEW_TIMING)/selftest
handoff-view-timing-selftest: $(VIEW_TIMING)/flat_func.tsv $(TOP_VIEWS)/mceq_top_slow.lib $(TOP_VIEWS)/mceq_top.v
	mkdir -p $(VIEW_SELFTEST)
	awk '/^ *pin\("/ { port = ($$0 ~ /pin\("smp_valid\[0\]"\)/); arc = 0 } \
	  port && /timing_type :/ { arc = ($$0 ~ /setup_rising/) } \
	  port && arc && /^ *(values\()?"/ { rest = $$0; $$0 = ""; \
	    while (match(rest, /-?[0-9.]+/)) { $$0 = $$0 substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + 20); \
	      rest = substr(rest, RSTART + RLENGTH) } \
	    $$0 = $$0 rest } \
	  { print }' $(TOP_VIEWS)/mceq_top_slow.lib > $(VIEW_SELFTEST)/altered.lib
	test "$$(diff $(TOP_VIEWS)/mceq_top_slow.lib $(VIEW_SELFTEST)/altered.lib | grep -c '^>')" = 16
	$(call view_macro,$(VIEW_SELFTEST)/altered.lib,$(VIEW_SELFTEST))
	! python3 scripts/handoff.py view-timing --flat $(VIEW_TIMING)/flat_func.tsv --macro $(VIEW_SELFTEST)/view_func.tsv \
	  > $(VIEW_SELFTEST)/view_timing.txt
	grep "^FAIL  smp_valid setup slack of the view: 1 of 4 ports off by more than 5.0 ps, the most smp_valid\[0\]" \
	  $(VIEW_SELFTEST)/view_timing.txt
	grep "^pass  smp_valid hold slack of the view" $(VIEW_SELFTEST)/view_timing.txt

# The view check must fail on a LEF with one pin turned round and on a
# Liberty whose sample bus lost its top bit.
HANDOFF_SELFTEST := $(HANDOFF_CHECKS)/selftest
handoff-check-selftest: $(mceq_top_VIEWS) scripts/check_views.py
	mkdir -p $(HANDOFF_SELFTEST)
	sed '/^  PIN adje_dec_out_valid$$/,/^  END adje_dec_out_valid$$/ s/DIRECTION OUTPUT/DIRECTION INPUT/' \
	  $(TOP_VIEWS)/mceq_top.lef > $(HANDOFF_SELFTEST)/turned.lef
	! python3 scripts/check_views.py mceq_top --lef $(HANDOFF_SELFTEST)/turned.lef --netlist $(TOP_VIEWS)/mceq_top.v \
	  --liberty slow=$(TOP_VIEWS)/mceq_top_slow.lib > $(HANDOFF_SELFTEST)/turned.txt
	grep "^FAIL  LEF gives the netlist's directions: adje_dec_out_valid input, netlist output" $(HANDOFF_SELFTEST)/turned.txt
	awk '/type \("smp_data"\)/ { bus = 1 } bus && /bit_from : 255;/ { sub(/255/, "254"); bus = 0 } { print }' \
	  $(TOP_VIEWS)/mceq_top_slow.lib > $(HANDOFF_SELFTEST)/cut.lib
	! python3 scripts/check_views.py mceq_top --lef $(TOP_VIEWS)/mceq_top.lef --netlist $(TOP_VIEWS)/mceq_top.v \
	  --liberty slow=$(HANDOFF_SELFTEST)/cut.lib > $(HANDOFF_SELFTEST)/cut.txt
	grep "^FAIL  Liberty slow has the netlist's buses, in their order: smp_data (254, 0), netlist (255, 0)" \
	  $(HANDOFF_SELFTEST)/cut.txt
