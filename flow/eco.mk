# Metal-only ECOs on the routed levels. Each takes its level's final layout
# as the start, applies the change list eco/NAME/changes.toml, routes the
# touched nets again and writes its own final database, GDS and views into
# $(BUILD)/eco/NAME, or $(BUILD)/eco_GRADE/NAME for a speed grade. Included
# from the Makefile after the levels' rules and the sign-off's include.

ECO := $(BUILD)/eco$(GRADE_SUFFIX)
ECO_BUILD := $(abspath $(BUILD))
ECO_LEF := $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
  fakeram_256x64,$(KIT)/lef/$(lef).lef)
ECO_FLAT_RUNS := func:SS func:FF shift:SS shift:FF

# One ECO's stage from its start to the final database, DEF and netlist:
# $(call eco_stage,NAME,LEVEL,LEVEL FOLDER,LEVEL TIMING REPORT,PREREQUISITES,MORE LEF)
define eco_stage
$(1)_ECO := $(ECO)/$(1)

# the level's final layout and its last timing report, copied as the start
$$($(1)_ECO)/start.odb $$($(1)_ECO)/start.def $$($(1)_ECO)/start.v $$($(1)_ECO)/start_timing.txt &: \
  $(3)/final.odb $(3)/final.def $(3)/final.v
	mkdir -p $$($(1)_ECO)/reports
	cp $(3)/final.odb $$($(1)_ECO)/start.odb
	cp $(3)/final.def $$($(1)_ECO)/start.def
	cp $(3)/final.v $$($(1)_ECO)/start.v
	cp $(3)/reports/$(4) $$($(1)_ECO)/start_timing.txt

# The change list names registers, spares, ties and ports. Its log gives
# the nets and cells of this netlist that they resolve to.
$$($(1)_ECO)/edited.v $$($(1)_ECO)/edits.tcl $$($(1)_ECO)/touched_nets.txt &: $$($(1)_ECO)/start.v \
  $$($(1)_ECO)/start.def eco/$(1)/changes.toml scripts/eco_edit.py flow/common/layout_files.py $(6)
	python3 scripts/eco_edit.py edit eco/$(1)/changes.toml --netlist $$($(1)_ECO)/start.v \
	  --def $$($(1)_ECO)/start.def $$(foreach lef,$$(ECO_LEF) $(6),--lef $$(lef)) --netlist-out $$($(1)_ECO)/edited.v \
	  --tcl $$($(1)_ECO)/edits.tcl --nets $$($(1)_ECO)/touched_nets.txt | tee $$($(1)_ECO)/eco_edit.log

# The stage's netlist must hold exactly the edited connections.
$$($(1)_ECO)/final.odb $$($(1)_ECO)/final.def $$($(1)_ECO)/final.v &: $$($(1)_ECO)/start.odb \
  $$($(1)_ECO)/edits.tcl flow/common/eco_route.tcl flow/common/eco_edits.tcl $(5)
	LEVEL=$(2) STAGE_DIR=$$($(1)_ECO) EDITS=$$($(1)_ECO)/edits.tcl TOUCHED=$$($(1)_ECO)/touched_nets.txt \
	  $$(PNR) flow/common/eco_route.tcl > $$($(1)_ECO)/eco_route.log 2>&1 \
	  || { tail -30 $$($(1)_ECO)/eco_route.log; exit 1; }
	python3 scripts/eco_edit.py compare $$($(1)_ECO)/edited.v $$($(1)_ECO)/final.v \
	  | tee $$($(1)_ECO)/reports/eco_netlist.txt
	python3 scripts/eco_edit.py figures $$($(1)_ECO)/start.def $$($(1)_ECO)/final.def \
	  --nets $$($(1)_ECO)/touched_nets.txt --timing $$($(1)_ECO)/start_timing.txt $$($(1)_ECO)/reports/eco_final_timing.txt \
	  | tee $$($(1)_ECO)/reports/eco_figures.txt
endef

# Flat timing with the changed level, four runs as make signoff runs them:
# $(call eco_flat,NAME,PARTITION FOLDER,TOP FOLDER)
define eco_flat
$(1)_FLAT := $(ECO)/$(1)/flat
$(1)_FLAT_INPUTS := PARTITION_NETLIST=$$($(1)_FLAT)/mceq_carrier.v TOP_NETLIST=$$($(1)_FLAT)/mceq_top.v \
  PARTITION_SPEF=$$($(1)_FLAT)/mceq_carrier.spef TOP_SPEF=$$($(1)_FLAT)/mceq_top.spef

$$($(1)_FLAT)/mceq_carrier.spef $$($(1)_FLAT)/mceq_carrier.v &: $(2)/final.odb scripts/level_parasitics.tcl
	mkdir -p $$($(1)_FLAT)
	LEVEL=carrier STAGE_DIR=$(2) STAGE=final SPEF=$$($(1)_FLAT)/mceq_carrier.spef \
	  NETLIST=$$($(1)_FLAT)/mceq_carrier.v $$(PNR) scripts/level_parasitics.tcl > $$($(1)_FLAT)/mceq_carrier.log 2>&1 \
	  || { tail -5 $$($(1)_FLAT)/mceq_carrier.log; exit 1; }

$$($(1)_FLAT)/mceq_top.spef $$($(1)_FLAT)/mceq_top.v &: $(3)/final.odb scripts/level_parasitics.tcl
	mkdir -p $$($(1)_FLAT)
	LEVEL=top STAGE_DIR=$(3) STAGE=final SPEF=$$($(1)_FLAT)/mceq_top.spef NETLIST=$$($(1)_FLAT)/mceq_top.v \
	  PARTITION_LEF=$$(PARTITION_LEF) PARTITION_LIB=$$(PARTITION_LIB) \
	  $$(PNR) scripts/level_parasitics.tcl > $$($(1)_FLAT)/mceq_top.log 2>&1 \
	  || { tail -5 $$($(1)_FLAT)/mceq_top.log; exit 1; }

.PHONY: eco-flat-$(1)
eco-flat-$(1): $$($(1)_FLAT)/mceq_carrier.spef $$($(1)_FLAT)/mceq_top.spef scripts/flat_timing.tcl
	failed=0; \
	for run in $$(ECO_FLAT_RUNS); do \
	  mode=$$$${run%%:*}; corner=$$$${run#*:}; tag=$$$${mode}_$$$${corner,,}; \
	  if MODE=$$$$mode CORNER=$$$$corner REPORT=$$($(1)_FLAT)/flat_timing_$$$$tag.txt $$($(1)_FLAT_INPUTS) \
	    $$(PNR) scripts/flat_timing.tcl > $$($(1)_FLAT)/flat_timing_$$$$tag.log 2>&1; then \
	    echo "PASS  flat timing $$$$mode $$$$corner"; \
	  else \
	    echo "FAIL  flat timing $$$$mode $$$$corner: see $$($(1)_FLAT)/flat_timing_$$$$tag.log"; failed=1; \
	  fi; \
	  grep '^flat timing' $$($(1)_FLAT)/flat_timing_$$$$tag.log || true; \
	done; \
	exit $$$$failed
endef

# Each grade's trials have sign-off configurations of their own, named
# after its levels.
ECO_TOP_CONFIG := signoff/$(TOP_NAME)_eco_revision.toml
ECO_PARTITION_CONFIG := signoff/$(CARRIER_NAME)_eco_revision.toml
ECO_INVERTERS_CONFIG := signoff/$(CARRIER_NAME)_eco_inverters.toml

# trial (a): bit 0 of the metal revision, at the top

ECO_REVISION := $(ECO)/top_metal_revision
ECO_SOURCES := $(ECO_REVISION)/src
# A speed grade has its own register file and model revision, and so its
# own patches (rtl_sg2.patch, bench_sg2.patch).
ECO_PATCHES := $(foreach patch,rtl bench,eco/top_metal_revision/$(patch)$(GRADE_SUFFIX).patch)
$(ECO_REVISION)/%: export PARTITION_LEF := $(PARTITION_LEF)
$(ECO_REVISION)/%: export PARTITION_LIB := $(PARTITION_LIB)
$(ECO_REVISION)/%: export PARTITION_FAST_LIB := $(PARTITION_FAST_LIB)
$(ECO_REVISION)/%: export MACRO_LIBERTY := $(PARTITION_LIB)

$(eval $(call eco_stage,top_metal_revision,top,$(TOP),5_2_route_timing.txt,$(TOP_CORNERS) $(TOP_SDC),$(PARTITION_LEF)))

# The RTL and bench patches go into a copy of the checkout's sources, whose
# vectors are then generated again. The copy's own sign-off reads it.
ECO_SOURCE_FILES := $(TOP_RTL) $(CARRIER_RTL) $(TOP_DESIGN) designs/$(CARRIER_NAME).json $(ECO_TOP_CONFIG) \
  $(ECO_PARTITION_CONFIG) signoff/$(TOP_NAME).limits.toml signoff/$(CARRIER_NAME).limits.toml \
  $(wildcard model/*.py tb/*.sv constraints/*.sdc)
$(ECO_SOURCES)/patched: $(ECO_PATCHES) $(ECO_SOURCE_FILES)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	git ls-files -z --cached --others --exclude-standard | while IFS= read -r -d '' file; do \
	  if [ -e "$$file" ]; then cp --parents "$$file" $(ECO_SOURCES); fi; \
	done
	for patch in $(ECO_PATCHES); do \
	  (cd $(ECO_SOURCES) && patch -p1 --batch < $(CURDIR)/$$patch) || exit 1; \
	done
	cd $(ECO_SOURCES) && python3 model/gen_cases.py $(if $(GRADE),--grade $(GRADE)) \
	  > $(abspath $(ECO_REVISION))/gen_cases.log 2>&1 || { tail -5 $(ECO_REVISION)/gen_cases.log; exit 1; }
	touch $@

# The sign-off records only the files inside the folder that it runs from,
# and levels at the top compares the partition's GDS with the one that the
# partition's run recorded. So the partition's layout and views go into the
# patched copy's own build folder, and both runs from the copy read them
# there.
ECO_PARTITION_FILES := 1_synth.v final.def final.gds \
  $(addprefix views/,mceq_carrier.lef mceq_carrier_slow.lib mceq_carrier_typical.lib mceq_carrier_fast.lib)
ECO_PARTITION_COPY := $(ECO_SOURCES)/build/$(CARRIER_NAME)
$(ECO_PARTITION_COPY)/copied: $(ECO_SOURCES)/patched $(addprefix $(CARRIER)/,$(ECO_PARTITION_FILES))
	rm -rf $(ECO_PARTITION_COPY)
	mkdir -p $(ECO_PARTITION_COPY)/views
	for file in $(ECO_PARTITION_FILES); do cp $(CARRIER)/$$file $(ECO_PARTITION_COPY)/$$file; done
	touch $@

# the patched RTL synthesized as flow/top/top.mk synthesizes the top
$(ECO_REVISION)/synth/1_synth.v: $(ECO_SOURCES)/patched $(TOP_SDC) $(PARTITION_LIB) tools/synth.tcl \
  flow/common/kit.tcl
	mkdir -p $(ECO_REVISION)/synth/reports
	rm -rf $(ECO_REVISION)/synth/1_synth_stages
	$(SYNTH) mceq_top $(ECO_REVISION)/synth $(TOP_FUNC_SDC) $(addprefix $(ECO_SOURCES)/,$(TOP_RTL)) \
	  > $(ECO_REVISION)/synth/1_synth.log 2>&1 || { tail -30 $(ECO_REVISION)/synth/1_synth.log; exit 1; }

$(ECO_REVISION)/final.gds: $(ECO_REVISION)/final.def $(CARRIER)/final.gds $(PARTITION_LEF) flow/common/gds.py
	$(call top_gds,$(ECO_REVISION))

ECO_REVISION_VIEWS := $(ECO_REVISION)/views
ECO_REVISION_VIEW_INPUTS := $(ECO_REVISION)/final.odb flow/top/views.tcl $(TOP_SDC) $(PARTITION_LEF)
$(ECO_REVISION_VIEWS)/mceq_top.lef $(ECO_REVISION_VIEWS)/mceq_top_slow.lib &: $(ECO_REVISION_VIEW_INPUTS) \
  $(CARRIER_VIEWS)/mceq_carrier_slow.lib
	PARTITION_VIEWS=$(CARRIER_VIEWS) $(call layout,$(ECO_REVISION),top,views,6_views_slow)

$(ECO_REVISION_VIEWS)/mceq_top_typical.lib: $(ECO_REVISION_VIEW_INPUTS) $(CARRIER_VIEWS)/mceq_carrier_typical.lib
	CORNER=TT PARTITION_VIEWS=$(CARRIER_VIEWS) $(call layout,$(ECO_REVISION),top,views,6_views_typical)

$(ECO_REVISION_VIEWS)/mceq_top_fast.lib: $(ECO_REVISION_VIEW_INPUTS) $(CARRIER_VIEWS)/mceq_carrier_fast.lib
	CORNER=FF PARTITION_VIEWS=$(CARRIER_VIEWS) $(call layout,$(ECO_REVISION),top,views,6_views_fast)

$(ECO_REVISION_VIEWS)/mceq_top.v: $(ECO_REVISION)/final.v
	mkdir -p $(ECO_REVISION_VIEWS)
	cp $< $@

$(eval $(call eco_flat,top_metal_revision,$(CARRIER),$(ECO_REVISION)))

# trial (b): one partition net through two spare inverters

ECO_INVERTERS := $(ECO)/carrier_inverters

$(eval $(call eco_stage,carrier_inverters,carrier,$(CARRIER),final_timing.txt,$(CARRIER_REPORTS) $(CARRIER_SDC)))

$(ECO_INVERTERS)/final.gds: $(ECO_INVERTERS)/final.def flow/common/gds.py
	$(call carrier_gds,$(ECO_INVERTERS))

ECO_INVERTERS_VIEWS := $(ECO_INVERTERS)/views
$(ECO_INVERTERS_VIEWS)/mceq_carrier.lef $(ECO_INVERTERS_VIEWS)/mceq_carrier_slow.lib &: $(ECO_INVERTERS)/final.odb \
  flow/carrier/views.tcl
	$(call layout,$(ECO_INVERTERS),carrier,views,6_views_slow)

$(ECO_INVERTERS_VIEWS)/mceq_carrier_typical.lib: $(ECO_INVERTERS)/final.odb flow/carrier/views.tcl
	CORNER=TT $(call layout,$(ECO_INVERTERS),carrier,views,6_views_typical)

$(ECO_INVERTERS_VIEWS)/mceq_carrier_fast.lib: $(ECO_INVERTERS)/final.odb flow/carrier/views.tcl
	CORNER=FF $(call layout,$(ECO_INVERTERS),carrier,views,6_views_fast)

$(ECO_INVERTERS_VIEWS)/mceq_carrier.v: $(ECO_INVERTERS)/final.v
	mkdir -p $(ECO_INVERTERS_VIEWS)
	cp $< $@

$(eval $(call eco_flat,carrier_inverters,$(ECO_INVERTERS),$(TOP)))

# targets

.PHONY: eco-top-revision eco-carrier-inverters eco-trials eco-signoff-top-revision eco-signoff-top-revision-start \
  eco-signoff-partition-revision eco-signoff-carrier-inverters eco-signoff-carrier-inverters-start eco-selftest \
  eco-candidates

eco-top-revision: $(ECO_REVISION)/final.gds $(ECO_REVISION)/synth/1_synth.v \
  $(foreach view,mceq_top.lef mceq_top.v mceq_top_slow.lib mceq_top_typical.lib mceq_top_fast.lib,$(ECO_REVISION_VIEWS)/$(view))

eco-carrier-inverters: $(ECO_INVERTERS)/final.gds \
  $(foreach view,mceq_carrier.lef mceq_carrier.v mceq_carrier_slow.lib mceq_carrier_typical.lib \
    mceq_carrier_fast.lib,$(ECO_INVERTERS_VIEWS)/$(view))

# Each ECO's sign-off runs whole. ECO_ONLY=CHECKS narrows it to those checks
# while a change list is tried. The record check fails until
# runs/signoff.csv holds the configuration's rows, which ECO_RECORD=1
# writes; the top's run writes them into its patched copy of the sources.
ECO_ONLY ?=
ECO_RECORD ?=
# With SIGNOFF_LOCK=FILE, each whole run waits for that lock file, so that
# whole runs on a shared machine go one at a time.
SIGNOFF_LOCK ?=

# One sign-off run of an ECO, from FOLDER, into OUT and OUT.log, whole
# unless CHECKS are given, and recording only when whole and RECORD is set.
# The run starts without this make's flags: a fault's own make command in
# a copy of the project would otherwise take this make's command line, and
# with an absolute BUILD every copy would write into the real build folder.
# $(call eco_signoff,FOLDER,CONFIG,CHECKS,OUT,MORE OPTIONS,RECORD)
define eco_signoff
status=0; cd $(1) && $(if $(3),,$(if $(SIGNOFF_LOCK),flock $(abspath $(SIGNOFF_LOCK)))) env -u MAKEFLAGS -u MFLAGS \
  signoff run $(2) $(if $(3),--only $(3),$(if $(6),--record)) -j $(THREADS) $(5) \
  --out $(abspath $(4)) > $(abspath $(4)).log 2>&1 || status=$$?; tail -n 40 $(abspath $(4)).log; exit $$status
endef
ECO_BUILD_FOLDER := -D build=$(ECO_BUILD)

# The trial at the top runs its sign-off from the patched copy, whose
# design, bench and vectors are those of the changed RTL. The start
# layout's slack comes from the same configuration with -D layout=start.
eco-signoff-top-revision: eco-top-revision $(ECO_PARTITION_COPY)/copied
	$(call eco_signoff,$(ECO_SOURCES),$(ECO_TOP_CONFIG),$(ECO_ONLY),$(ECO_REVISION)/signoff,$(ECO_BUILD_FOLDER),$(ECO_RECORD))

eco-signoff-top-revision-start: $(ECO_REVISION)/start.def $(ECO_PARTITION_COPY)/copied
	$(call eco_signoff,$(ECO_SOURCES),$(ECO_TOP_CONFIG),slack,$(ECO_REVISION)/signoff_start,\
	  $(ECO_BUILD_FOLDER) -D layout=start)

# The partition's bench runs through the top, so its sign-off records the
# top's register file, which trial (a) patches, and the top's levels check
# needs a whole partition run on the patched RTL. The partition's own
# configuration runs here from the patched copy, on the partition's layout
# in the copy's build folder and under the partition's name, so that record
# holds it to the partition's committed figures. It never records.
eco-signoff-partition-revision: $(ECO_PARTITION_COPY)/copied
	$(call eco_signoff,$(ECO_SOURCES),$(ECO_PARTITION_CONFIG),$(ECO_ONLY),$(ECO_REVISION)/signoff_partition)

eco-signoff-carrier-inverters: eco-carrier-inverters
	$(call eco_signoff,$(CURDIR),$(ECO_INVERTERS_CONFIG),$(ECO_ONLY),$(ECO_INVERTERS)/signoff,$(ECO_BUILD_FOLDER),$(ECO_RECORD))

eco-signoff-carrier-inverters-start: $(ECO_INVERTERS)/start.def
	$(call eco_signoff,$(CURDIR),$(ECO_INVERTERS_CONFIG),slack,$(ECO_INVERTERS)/signoff_start,\
	  $(ECO_BUILD_FOLDER) -D layout=start)

# Both trials with their whole sign-off, the start's slack and the flat
# timing, on the grade's levels. The partition's run on the patched RTL
# goes ahead of the top's run, which reads it. Every step runs, and the
# target fails at the end if one of them failed.
ECO_TRIAL_STEPS := eco-signoff-partition-revision eco-signoff-top-revision eco-signoff-top-revision-start \
  eco-flat-top_metal_revision eco-signoff-carrier-inverters eco-signoff-carrier-inverters-start \
  eco-flat-carrier_inverters
eco-trials:
	failed=0; \
	for step in $(ECO_TRIAL_STEPS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $$step || { echo "eco-trials: $$step failed"; failed=1; }; \
	done; \
	exit $$failed

# partition nets that each spare cluster can take, with their slack
eco-candidates: $(CARRIER)/final.odb flow/common/eco_candidates.tcl
	mkdir -p $(ECO)
	LEVEL=carrier STAGE_DIR=$(CARRIER) STAGE=final $(PNR) flow/common/eco_candidates.tcl \
	  > $(ECO)/carrier_candidates.log 2>&1 || { tail -5 $(ECO)/carrier_candidates.log; exit 1; }
	sed -n '/^cluster /,$$p' $(ECO)/carrier_candidates.log | tee $(ECO)/carrier_candidates.txt

# eco_edit.py must refuse, each with its own message, a spare that is
# already in use, a register that the netlist lacks (the list's registers
# with their first hierarchy level renamed), a pin that the cell lacks (the
# first pin of a change list, renamed) and a cell that synthesis numbered
# (a gate of the start netlist in place of the register's pin), and the
# netlist comparison must fail on the unedited netlist.
ECO_SELFTEST := $(ECO)/selftest

# $(call eco_refused,NAME,ECO FOLDER,MORE LEF) runs eco_edit.py on
# $(ECO_SELFTEST)/NAME.toml and fails unless the script refuses it.
define eco_refused
! python3 scripts/eco_edit.py edit $(ECO_SELFTEST)/$(1).toml --netlist $(2)/start.v --def $(2)/start.def \
  $(foreach lef,$(ECO_LEF) $(3),--lef $(lef)) --netlist-out $(ECO_SELFTEST)/$(1).v --tcl $(ECO_SELFTEST)/$(1).tcl \
  --nets $(ECO_SELFTEST)/$(1).txt > $(ECO_SELFTEST)/$(1).log 2>&1
endef

eco-selftest: $(ECO_INVERTERS)/edited.v $(ECO_REVISION)/edited.v
	mkdir -p $(ECO_SELFTEST)
	sed 's/"inv_1"/"inv_0"/' eco/carrier_inverters/changes.toml > $(ECO_SELFTEST)/used_spare.toml
	$(call eco_refused,used_spare,$(ECO_INVERTERS))
	grep "eco_edit: change 2 (use_spare): use_spare: spare_[0-9]*_inv_0 is in use" $(ECO_SELFTEST)/used_spare.log
	sed 's/"\(u_[a-z0-9_]*\)\//"\1_renamed\//g' eco/carrier_inverters/changes.toml > $(ECO_SELFTEST)/missing_register.toml
	$(call eco_refused,missing_register,$(ECO_INVERTERS))
	grep "eco_edit: change 1 (use_spare): no register u_[a-z0-9_]*_renamed/" $(ECO_SELFTEST)/missing_register.log
	sed '0,/^\(pin\|from\|to\) = "\(.*\)"/s//\1 = "\2x"/' eco/top_metal_revision/changes.toml \
	  > $(ECO_SELFTEST)/missing_pin.toml
	$(call eco_refused,missing_pin,$(ECO_REVISION),$(PARTITION_LEF))
	grep "eco_edit: change [0-9]* ([a-z_]*): .* has no pin [A-Z0-9]*x$$" $(ECO_SELFTEST)/missing_pin.log
	gate=$$(grep -m 1 -o '^ INVx1_ASAP7_75t_[A-Z]* _[0-9]*_ ' $(ECO_INVERTERS)/start.v | cut -d ' ' -f 3); \
	  sed "s|^net = \".*\"|net = \"$$gate/A\"|" eco/carrier_inverters/changes.toml > $(ECO_SELFTEST)/numbered_cell.toml
	$(call eco_refused,numbered_cell,$(ECO_INVERTERS))
	grep "eco_edit: change 3 (move_loads): _[0-9]*_ (INVx1_ASAP7_75t_[A-Z]*) is named by synthesis" \
	  $(ECO_SELFTEST)/numbered_cell.log
	! python3 scripts/eco_edit.py compare $(ECO_INVERTERS)/edited.v $(ECO_INVERTERS)/start.v \
	  > $(ECO_SELFTEST)/compare.log
	grep "^FAIL  eco netlist: [0-9]* differences" $(ECO_SELFTEST)/compare.log
