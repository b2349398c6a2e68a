# Release 2.1 on release 2.0's routed levels. Each grade's partition takes
# the product wrap fix (eco/carrier_product_wrap) as a functional ECO, and
# each top the metal revision (eco/top_metal_revision). The release's
# sources are a copy of the checkout with the ECOs' patches, whose own
# build folder holds both grades' levels as the copy's make and sign-off
# read them. Included from the Makefile after flow/eco.mk.

RELEASE := $(BUILD)/release_2_1
RELEASE_SOURCES := $(RELEASE)/src
RELEASE_CARRIER := $(RELEASE_SOURCES)/build/$(CARRIER_NAME)
RELEASE_TOP := $(RELEASE_SOURCES)/build/$(TOP_NAME)
RELEASE_ECO := $(RELEASE)/eco$(GRADE_SUFFIX)
WRAP_ECO := eco/carrier_product_wrap
RELEASE_PATCHES := $(addprefix $(WRAP_ECO)/,rtl.patch bench.patch signoff.patch) \
  $(addprefix eco/top_metal_revision/,rtl.patch bench.patch rtl_sg2.patch bench_sg2.patch signoff.patch)

# The copy takes every file of the checkout and the patches, and its vectors
# are generated again for both grades, since the model's revision changes.
$(RELEASE_SOURCES)/patched: $(RELEASE_PATCHES) $(ECO_SOURCE_FILES)
	rm -rf $(RELEASE_SOURCES)
	mkdir -p $(RELEASE_SOURCES)/build
	git ls-files -z --cached --others --exclude-standard | while IFS= read -r -d '' file; do \
	  if [ -e "$$file" ]; then cp --parents "$$file" $(RELEASE_SOURCES); fi; \
	done
	for patch in $(RELEASE_PATCHES); do \
	  (cd $(RELEASE_SOURCES) && patch -p1 --batch < $(CURDIR)/$$patch) || exit 1; \
	done
	for grade in "" sg2; do \
	  (cd $(RELEASE_SOURCES) && python3 model/gen_cases.py $${grade:+--grade $$grade}) \
	    > $(RELEASE)/gen_cases$${grade:+_$$grade}.log 2>&1 || { tail -5 $(RELEASE)/gen_cases*.log; exit 1; }; \
	done
	touch $@

# Make in the copy must never start a layout step: the levels that make
# writes there count as up to date.
RELEASE_LEVEL_FILES = $(foreach level,$(CARRIER_NAME) $(TOP_NAME),$(addprefix build/$(level)/,final.odb final.def \
  final.v final.gds 1_synth.v 1_synth_eco.v scan_chains.tsv 2_1_floorplan.def 2_4_scan.def 3_3_dplace.def))
RELEASE_COPY_MAKE = cd $(RELEASE_SOURCES) && env -u MAKEFLAGS -u MFLAGS $(MAKE) BUILD=build GRADE=$(GRADE) \
  THREADS=$(THREADS)
RELEASE_MAKE = $(RELEASE_COPY_MAKE) $(addprefix -o ,$(RELEASE_LEVEL_FILES))

# the fixed RTL's synthesis, in the copy as its own make writes it
$(RELEASE_CARRIER)/1_synth.v: $(RELEASE_SOURCES)/patched
	$(RELEASE_COPY_MAKE) carrier-synth > $(abspath $(RELEASE))/synth$(GRADE_SUFFIX).log 2>&1 \
	  || { tail -20 $(abspath $(RELEASE))/synth$(GRADE_SUFFIX).log; exit 1; }

# the released partition as the ECO's start, and its floorplan steps and
# chains for the scripts that read them
RELEASE_START := final.odb:start.odb final.def:start.def final.v:start.v scan_chains.tsv:start_chains.tsv \
  reports/final_timing.txt:start_timing.txt 2_1_floorplan.def:2_1_floorplan.def 2_4_scan.def:2_4_scan.def \
  3_3_dplace.def:3_3_dplace.def
$(RELEASE_CARRIER)/start.odb: $(CARRIER)/final.odb $(CARRIER)/final.def $(CARRIER)/final.v $(RELEASE_SOURCES)/patched
	mkdir -p $(RELEASE_CARRIER)/reports
	for pair in $(RELEASE_START); do cp $(CARRIER)/$${pair%%:*} $(RELEASE_CARRIER)/$${pair#*:}; done
	rm -rf $(RELEASE_CARRIER)/1_synth_stages_2_0
	cp -r $(CARRIER)/1_synth_stages $(RELEASE_CARRIER)/1_synth_stages_2_0

# The new unit's ports bound to the start's nets, and the unit synthesized
# from the fixed RTL with its inputs in the polarity of those nets.
RELEASE_LEF := $(foreach lef,$(ECO_LEF),--lef $(lef))
CORE_PERIOD_PS := $(shell python3 -c 'print(round(1000 * $(WORKLOAD_PERIOD_NS)))')
$(RELEASE_ECO)/eco_patch.v $(RELEASE_ECO)/eco_patch.sdc $(RELEASE_ECO)/bindings.json &: $(RELEASE_CARRIER)/start.odb \
  $(WRAP_ECO)/changes.toml scripts/eco_patch.py scripts/eco_edit.py
	mkdir -p $(RELEASE_ECO)
	python3 scripts/eco_patch.py wrapper $(WRAP_ECO)/changes.toml --netlist $(RELEASE_CARRIER)/start.v $(RELEASE_LEF) \
	  --period-ps $(CORE_PERIOD_PS) --out $(RELEASE_ECO) | tee $(RELEASE_ECO)/wrapper.log

$(RELEASE_ECO)/synth/1_synth.v: $(RELEASE_ECO)/eco_patch.v $(RELEASE_SOURCES)/patched tools/synth.tcl flow/common/kit.tcl
	rm -rf $(RELEASE_ECO)/synth
	$(SYNTH) eco_patch $(RELEASE_ECO)/synth $(RELEASE_ECO)/eco_patch.sdc \
	  $(addprefix $(RELEASE_SOURCES)/rtl/,mceq_carrier_pkg.sv mceq_butterfly_corner.sv) $(RELEASE_ECO)/eco_patch.v \
	  > $(RELEASE_ECO)/synth.log 2>&1 || { tail -30 $(RELEASE_ECO)/synth.log; exit 1; }

# The database edits: new cells and nets, the registers' D pins, clock and
# scan. The new chains replace the start's.
KIT_SCAN_TWINS := $(shell tclsh <<< 'source flow/common/kit.tcl; puts [string trim $$kit_scan_twins]' | tr '\n' ' ')
$(RELEASE_ECO)/edits.tcl $(RELEASE_ECO)/touched_nets.txt $(RELEASE_ECO)/cells.txt $(RELEASE_CARRIER)/scan_chains.tsv &: \
  $(RELEASE_ECO)/synth/1_synth.v $(RELEASE_CARRIER)/1_synth.v $(RELEASE_ECO)/bindings.json
	python3 scripts/eco_patch.py edits $(WRAP_ECO)/changes.toml --patch $(RELEASE_ECO)/synth/1_synth.v \
	  --synth $(RELEASE_CARRIER)/1_synth.v --bindings $(RELEASE_ECO)/bindings.json --netlist $(RELEASE_CARRIER)/start.v \
	  --def $(RELEASE_CARRIER)/start.def $(RELEASE_LEF) --chains $(RELEASE_CARRIER)/start_chains.tsv \
	  --twins '$(KIT_SCAN_TWINS)' --tcl $(RELEASE_ECO)/edits.tcl --nets $(RELEASE_ECO)/touched_nets.txt \
	  --cells $(RELEASE_ECO)/cells.txt --chains-out $(RELEASE_CARRIER)/scan_chains.tsv --grade '$(GRADE)' \
	  | tee $(RELEASE_ECO)/edits.log

# Release 2.0's synthesized partition with the unit added as the edits add it,
# which the sign-off's equivalence takes as the fixed RTL's synthesis: a new
# synthesis of the whole partition comes out 1,500 cells smaller and too far
# from the layout for the proof to decide.
$(RELEASE_CARRIER)/1_synth_eco.v: $(CARRIER)/1_synth.v $(RELEASE_ECO)/synth/1_synth.v $(RELEASE_CARRIER)/1_synth.v \
  $(RELEASE_ECO)/bindings.json
	python3 scripts/eco_patch.py netlist $(WRAP_ECO)/changes.toml --patch $(RELEASE_ECO)/synth/1_synth.v \
	  --synth $(RELEASE_CARRIER)/1_synth.v --bindings $(RELEASE_ECO)/bindings.json --netlist $(CARRIER)/1_synth.v \
	  $(RELEASE_LEF) --out $@ | tee $(RELEASE_ECO)/netlist.log

# the stage on the start database, then its figures against the start
$(RELEASE_CARRIER)/final.odb $(RELEASE_CARRIER)/final.def $(RELEASE_CARRIER)/final.v &: $(RELEASE_ECO)/edits.tcl \
  flow/common/eco_functional.tcl flow/common/eco_edits.tcl $(CARRIER_REPORTS) $(CARRIER_SDC)
	LEVEL=carrier STAGE_DIR=$(RELEASE_CARRIER) EDITS=$(RELEASE_ECO)/edits.tcl TOUCHED=$(RELEASE_ECO)/touched_nets.txt \
	  CELLS=$(RELEASE_ECO)/cells.txt $(PNR) flow/common/eco_functional.tcl > $(RELEASE_CARRIER)/eco.log 2>&1 \
	  || { tail -30 $(RELEASE_CARRIER)/eco.log; exit 1; }
	cat $(RELEASE_ECO)/touched_nets.txt $(RELEASE_CARRIER)/reports/eco_repair_cells.txt > $(RELEASE_ECO)/changed.txt
	awk '!/^#/ { count[$$1]++ } END { for (chain in count) print chain, count[chain] }' \
	  $(RELEASE_CARRIER)/start_chains.tsv | sort -n > $(RELEASE_ECO)/chains_start.txt
	awk '!/^#/ { count[$$1]++ } END { for (chain in count) print chain, count[chain] }' \
	  $(RELEASE_CARRIER)/scan_chains.tsv | sort -n | join $(RELEASE_ECO)/chains_start.txt - \
	  | awk 'BEGIN { print "chain  start  final" } { print $$1, $$2, $$3 }' > $(RELEASE_CARRIER)/reports/eco_chains.txt
	python3 scripts/eco_edit.py figures $(RELEASE_CARRIER)/start.def $(RELEASE_CARRIER)/final.def \
	  --nets $(RELEASE_ECO)/touched_nets.txt \
	  --timing $(RELEASE_CARRIER)/start_timing.txt $(RELEASE_CARRIER)/reports/eco_final_timing.txt \
	  | tee $(RELEASE_CARRIER)/reports/eco_figures.txt

$(RELEASE_CARRIER)/final.gds: $(RELEASE_CARRIER)/final.def flow/common/gds.py
	$(call carrier_gds,$(RELEASE_CARRIER))

$(RELEASE_CARRIER)/final.png: $(RELEASE_CARRIER)/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(RELEASE_CARRIER)/final.def IMAGE=$@ \
	  openroad -no_splash -exit flow/common/picture.tcl > $(RELEASE_CARRIER)/final_picture.log 2>&1

# the partition's views, one corner a session
RELEASE_CARRIER_VIEWS := $(RELEASE_CARRIER)/views
$(RELEASE_CARRIER_VIEWS)/mceq_carrier.lef $(RELEASE_CARRIER_VIEWS)/mceq_carrier_slow.lib &: $(RELEASE_CARRIER)/final.odb \
  flow/carrier/views.tcl
	$(call layout,$(RELEASE_CARRIER),carrier,views,6_views_slow)

$(RELEASE_CARRIER_VIEWS)/mceq_carrier_typical.lib: $(RELEASE_CARRIER)/final.odb flow/carrier/views.tcl
	CORNER=TT $(call layout,$(RELEASE_CARRIER),carrier,views,6_views_typical)

$(RELEASE_CARRIER_VIEWS)/mceq_carrier_fast.lib: $(RELEASE_CARRIER)/final.odb flow/carrier/views.tcl
	CORNER=FF $(call layout,$(RELEASE_CARRIER),carrier,views,6_views_fast)

$(RELEASE_CARRIER_VIEWS)/mceq_carrier.v: $(RELEASE_CARRIER)/final.v
	mkdir -p $(RELEASE_CARRIER_VIEWS)
	cp $< $@

RELEASE_CARRIER_FILES := $(RELEASE_CARRIER)/final.gds $(RELEASE_CARRIER)/final.png $(RELEASE_CARRIER)/1_synth_eco.v \
  $(foreach view,mceq_carrier.lef mceq_carrier.v mceq_carrier_slow.lib mceq_carrier_typical.lib \
    mceq_carrier_fast.lib,$(RELEASE_CARRIER_VIEWS)/$(view))

# The top keeps its released layout but for the metal revision, whose stage
# (flow/eco.mk) writes it from the released top. The partition's abstract
# is the same before and after its ECO, which make checks.
# The copies go in flow order, so that the copy's make finds each newer than
# what it is built from.
RELEASE_TOP_COPIES := $(ECO_REVISION)/synth/1_synth.v:1_synth.v $(TOP)/2_1_floorplan.def:2_1_floorplan.def \
  $(TOP)/2_4_scan.def:2_4_scan.def $(TOP)/3_3_dplace.def:3_3_dplace.def $(TOP)/scan_chains.tsv:scan_chains.tsv \
  $(TOP)/final.def:start.def $(ECO_REVISION)/final.odb:final.odb $(ECO_REVISION)/final.def:final.def \
  $(ECO_REVISION)/final.v:final.v
$(RELEASE_TOP)/final.odb $(RELEASE_TOP)/final.def $(RELEASE_TOP)/final.v &: $(ECO_REVISION)/final.odb $(ECO_REVISION)/synth/1_synth.v $(RELEASE_CARRIER_VIEWS)/mceq_carrier.lef \
  $(RELEASE_SOURCES)/patched
	cmp $(PARTITION_LEF) $(RELEASE_CARRIER_VIEWS)/mceq_carrier.lef \
	  || { echo "release: the partition's abstract changed in its ECO" >&2; exit 1; }
	mkdir -p $(RELEASE_TOP)/reports
	for pair in $(RELEASE_TOP_COPIES); do cp $${pair%%:*} $(RELEASE_TOP)/$${pair#*:}; done

$(RELEASE_TOP)/%: export PARTITION_LEF := $(RELEASE_CARRIER_VIEWS)/mceq_carrier.lef
$(RELEASE_TOP)/%: export PARTITION_LIB := $(RELEASE_CARRIER_VIEWS)/mceq_carrier_slow.lib
$(RELEASE_TOP)/%: export PARTITION_FAST_LIB := $(RELEASE_CARRIER_VIEWS)/mceq_carrier_fast.lib
$(RELEASE_TOP)/%: export MACRO_LIBERTY := $(RELEASE_CARRIER_VIEWS)/mceq_carrier_slow.lib

$(RELEASE_TOP)/final.gds: $(RELEASE_TOP)/final.odb $(RELEASE_CARRIER)/final.gds flow/common/gds.py
	$(call top_gds,$(RELEASE_TOP),$(RELEASE_CARRIER_VIEWS)/mceq_carrier.lef,$(RELEASE_CARRIER)/final.gds)

$(RELEASE_TOP)/final.png: $(RELEASE_TOP)/final.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(RELEASE_TOP)/final.def IMAGE=$@ \
	  openroad -no_splash -exit flow/top/picture.tcl > $(RELEASE_TOP)/final_picture.log 2>&1

RELEASE_TOP_VIEWS := $(RELEASE_TOP)/views
RELEASE_TOP_VIEW_INPUTS := $(RELEASE_TOP)/final.odb flow/top/views.tcl $(TOP_SDC)
$(RELEASE_TOP_VIEWS)/mceq_top.lef $(RELEASE_TOP_VIEWS)/mceq_top_slow.lib &: $(RELEASE_TOP_VIEW_INPUTS) \
  $(RELEASE_CARRIER_VIEWS)/mceq_carrier_slow.lib
	PARTITION_VIEWS=$(RELEASE_CARRIER_VIEWS) $(call layout,$(RELEASE_TOP),top,views,6_views_slow)

$(RELEASE_TOP_VIEWS)/mceq_top_typical.lib: $(RELEASE_TOP_VIEW_INPUTS) $(RELEASE_CARRIER_VIEWS)/mceq_carrier_typical.lib
	CORNER=TT PARTITION_VIEWS=$(RELEASE_CARRIER_VIEWS) $(call layout,$(RELEASE_TOP),top,views,6_views_typical)

$(RELEASE_TOP_VIEWS)/mceq_top_fast.lib: $(RELEASE_TOP_VIEW_INPUTS) $(RELEASE_CARRIER_VIEWS)/mceq_carrier_fast.lib
	CORNER=FF PARTITION_VIEWS=$(RELEASE_CARRIER_VIEWS) $(call layout,$(RELEASE_TOP),top,views,6_views_fast)

$(RELEASE_TOP_VIEWS)/mceq_top.v: $(RELEASE_TOP)/final.v
	mkdir -p $(RELEASE_TOP_VIEWS)
	cp $< $@

RELEASE_TOP_FILES := $(RELEASE_TOP)/final.gds $(RELEASE_TOP)/final.png \
  $(foreach view,mceq_top.lef mceq_top.v mceq_top_slow.lib mceq_top_typical.lib mceq_top_fast.lib,$(RELEASE_TOP_VIEWS)/$(view))

.PHONY: release-levels release-judge release-signoff-grade release-handoff release-view-timing release-bench \
  release-bars release-selftest release-unit-checks

# both of the grade's 2.1 levels with their views
release-levels: $(RELEASE_CARRIER_FILES) $(RELEASE_TOP_FILES)

# The final equivalence of the grade's partition proves only with release
# 2.0's synthesis stages and the merged synthesis as hints beside the fixed
# RTL's, in 9.5 minutes, over the default budget of 600 s. The 1.0 GHz
# grade's proves in 19 s with the fixed RTL's alone and is left undecided
# with all three (run r28).
RELEASE_EQUIV_HINTS := $(if $(GRADE),build/$(CARRIER_NAME)/1_synth_stages_2_0 build/$(CARRIER_NAME)/1_synth_eco.v)
RELEASE_EQUIV_BUDGET_S := $(if $(GRADE),1800)

# The copy's own make judges the levels as make signoff judges release 2.0's:
# the sign-off of both levels, with their [frozen] tables from the patches,
# and the project's scripts. Records of a run go into this checkout's runs/.
release-judge: release-levels
	$(RELEASE_MAKE) RUN_COMMIT='$(RUN_COMMIT) (release 2.1 sources)' SIGNOFF_OPTIONS='$(SIGNOFF_OPTIONS)' \
	  EQUIV_HINTS='$(RELEASE_EQUIV_HINTS)' EQUIV_BUDGET_S='$(RELEASE_EQUIV_BUDGET_S)' \
	  $(RELEASE_RUN_RECORDS) signoff-judge

release-signoff-grade:
	mkdir -p $(RELEASE)
	@echo "signoff: building release 2.0's levels, log in $(RELEASE)/build$(GRADE_SUFFIX).log"
	@$(SIGNOFF_MAKE) $(SIGNOFF_BUILD) > $(RELEASE)/build$(GRADE_SUFFIX).log 2>&1 \
	  || { tail -20 $(RELEASE)/build$(GRADE_SUFFIX).log; echo "signoff: building release 2.0's levels failed" >&2; exit 1; }
	$(SIGNOFF_MAKE) release-levels
	@echo "signoff: the ECO script's self-test, log in $(RELEASE)/selftest$(GRADE_SUFFIX).log"
	@$(SIGNOFF_MAKE) release-selftest > $(RELEASE)/selftest$(GRADE_SUFFIX).log 2>&1 \
	  || { tail -20 $(RELEASE)/selftest$(GRADE_SUFFIX).log; echo "signoff: the ECO script's self-test failed" >&2; exit 1; }
	$(SIGNOFF_MAKE) release-judge

# Hand-off and view timing of the grade's 2.1 levels, from the copy. With
# RUN set, the hand-off takes the run's insertion table and flat timing
# excerpt from this checkout's runs/, where the run wrote them.
RELEASE_RUN_RECORDS = $(if $(RUN),RUN='$(RUN)' RUN_RECORDS=$(CURDIR)/runs/$(RUN)_$(if $(GRADE),$(GRADE)_))

release-handoff: release-levels
	$(RELEASE_MAKE) $(RELEASE_RUN_RECORDS) handoff

release-view-timing: release-levels
	$(RELEASE_MAKE) $(RELEASE_RUN_RECORDS) handoff-view-timing

# The 2.1 sources' design and bench checks on the fixed RTL, the run
# wrap_corners among them, for CI. The lock is checked in the checkout.
release-bench: $(RELEASE_SOURCES)/patched
	cd $(RELEASE_SOURCES) && signoff run signoff/$(CARRIER_NAME).toml --only design,bench -j $(THREADS) \
	  --out $(abspath $(RELEASE))/bench$(GRADE_SUFFIX) > $(abspath $(RELEASE))/bench$(GRADE_SUFFIX).log 2>&1 \
	  || { tail -20 $(abspath $(RELEASE))/bench$(GRADE_SUFFIX).log; exit 1; }
	tail -n 4 $(RELEASE)/bench$(GRADE_SUFFIX).log

# The release bars of the grade's two levels, each run whole into a folder
# of its own beside the copy's sign-off, which the top's levels check reads.
release-bars: release-levels
	status=0; \
	for level in $(CARRIER_NAME) $(TOP_NAME); do \
	  (cd $(RELEASE_SOURCES) && env -u MAKEFLAGS -u MFLAGS signoff run signoff/$$level.toml --release -j $(THREADS) \
	    --out $(abspath $(RELEASE))/release_bars/$$level) > $(abspath $(RELEASE))/release_bars_$$level.log 2>&1 \
	    || status=1; \
	  tail -n 1 $(RELEASE)/release_bars_$$level.log; \
	done; \
	exit $$status

# scripts/eco_patch.py must refuse, each with its own message, a binding to a
# register that the start lacks (the taps' first hierarchy level renamed) and
# a resize to a cell with other pins.
RELEASE_SELFTEST := $(RELEASE_ECO)/selftest
release-selftest: $(RELEASE_ECO)/bindings.json $(RELEASE_ECO)/synth/1_synth.v
	mkdir -p $(RELEASE_SELFTEST)
	sed 's|"u_lms/|"u_lms_renamed/|' $(WRAP_ECO)/changes.toml > $(RELEASE_SELFTEST)/missing_register.toml
	! python3 scripts/eco_patch.py wrapper $(RELEASE_SELFTEST)/missing_register.toml \
	  --netlist $(RELEASE_CARRIER)/start.v $(RELEASE_LEF) --period-ps $(CORE_PERIOD_PS) --out $(RELEASE_SELFTEST) \
	  > $(RELEASE_SELFTEST)/missing_register.log 2>&1
	grep "eco_patch: register u_lms_renamed/g_tap\[0\].g_butterfly.accumulator\[12\]: 0 flops" \
	  $(RELEASE_SELFTEST)/missing_register.log
	sed 's|^cell = "ICGx2_ASAP7_75t_SL"|cell = "BUFx2_ASAP7_75t_SL"|; s|^grades = \["sg2"\]|grades = ["", "sg2"]|' \
	  $(WRAP_ECO)/changes.toml > $(RELEASE_SELFTEST)/other_pins.toml
	! python3 scripts/eco_patch.py edits $(RELEASE_SELFTEST)/other_pins.toml --patch $(RELEASE_ECO)/synth/1_synth.v \
	  --synth $(RELEASE_CARRIER)/1_synth.v --bindings $(RELEASE_ECO)/bindings.json --netlist $(RELEASE_CARRIER)/start.v \
	  --def $(RELEASE_CARRIER)/start.def $(RELEASE_LEF) --chains $(RELEASE_CARRIER)/start_chains.tsv \
	  --twins '$(KIT_SCAN_TWINS)' --tcl $(RELEASE_SELFTEST)/other_pins.tcl --nets $(RELEASE_SELFTEST)/other_pins.txt \
	  --cells $(RELEASE_SELFTEST)/other_pins_cells.txt --chains-out $(RELEASE_SELFTEST)/other_pins_chains.tsv \
	  --grade '$(GRADE)' > $(RELEASE_SELFTEST)/other_pins.log 2>&1
	grep "eco_patch: resize: BUFx2_ASAP7_75t_SL is no cell with the pins of ICGx[0-9]*_ASAP7_75t_[A-Z]*$$" \
	  $(RELEASE_SELFTEST)/other_pins.log

# Speed grade 2's unit proof, its LMS lockstep bench and its vectors against
# the 1.0 GHz grade's, run again on the release's sources, where the
# product wrap fix is in and every vector is generated again.
release-unit-checks: $(RELEASE_SOURCES)/patched
	$(RELEASE_COPY_MAKE) sg2-dfe-equivalence sg2-lms-lockstep grade-cases-compare \
	  > $(abspath $(RELEASE))/unit_checks.log 2>&1 || { tail -20 $(abspath $(RELEASE))/unit_checks.log; exit 1; }
	grep -h "Verdict\|BENCH PASS\|PASS  compare_cases" $(RELEASE)/unit_checks.log
