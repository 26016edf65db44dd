FLOW_RUN ?= build/flow
OPENROAD ?= openroad -threads 4 -no_init -exit
STAGE_ENV = FLOW_RUN=$(FLOW_RUN)
KIT_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_CELLS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_RUN)/orfs FLOW_RUN=$(FLOW_RUN) VERILOG_FILES="$(VERILOG_FILES)"
ORFS_RESULTS = $(FLOW_RUN)/orfs/results/sky130hd/bre/base

export FLOW_RUN

.PHONY: synth place report check FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_RUN)/1_synth.odb
place: $(FLOW_RUN)/placed.odb

# Each stage reruns only when the content of its inputs changes: the hash of
# its inputs is rewritten only when it differs, and the stage depends on it.
# A stage hashes only the sections of flow/settings.tcl that it reads.
define inputs_hash
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE flow/settings.tcl,$^) | sed 's/ .*\// /' > $@.new
	$(if $(filter flow/settings.tcl,$^),@awk -v wanted=" RUN CORNERS $(SECTIONS_$(notdir $@)) " \
		'/^# [A-Z]+$$/ {keep = index(wanted, " " $$2 " ")} keep' flow/settings.tcl | sha256sum | sed 's/-$$/settings.tcl/' >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SECTIONS_scan =
SECTIONS_floorplan = FLOORPLAN ROUTING
SECTIONS_macros = MACROS
SECTIONS_pins = PINS MACROS
SECTIONS_taps = FLOORPLAN MACROS
SECTIONS_power = POWER
SECTIONS_place = PLACEMENT MACROS
SECTIONS_stitch = SCAN
SECTIONS_repair = PLACEMENT MACROS REPAIR

# RUN-TIME KIT VIEWS
$(FLOW_RUN)/kit/%_TT_1p8V_25C.lib: $(KIT_SRAM)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(FLOW_RUN)/kit/%.lef: $(KIT_SRAM)/lef/%.lef
	@mkdir -p $(dir $@)
	awk '/^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} /^ *END /{pin=0} {print}' $< > $@

KIT_VIEWS = $(foreach cell,$(SRAM_CELLS),$(FLOW_RUN)/kit/$(cell).lef $(FLOW_RUN)/kit/$(cell)_TT_1p8V_25C.lib)

# SYNTHESIS
# Only the clocks reach synthesis, so that an edit to an exception does not
# resynthesize the block.
$(FLOW_RUN)/synth.sdc: constraints/func.sdc FORCE
	@mkdir -p $(dir $@)
	@cp $< $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_RUN)/hash/synth: $(VERILOG_FILES) flow/config.mk $(FLOW_RUN)/synth.sdc $(KIT_VIEWS) FORCE
	$(inputs_hash)

$(FLOW_RUN)/1_synth.odb: $(FLOW_RUN)/hash/synth
	$(ORFS) clean_synth
	$(ORFS) synth 2>&1 | tail -5
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_RUN)/1_synth.v

# OPENROAD STAGES
# Every stage reads the previous stage's database and writes its own.
COMMON = flow/settings.tcl flow/open.tcl flow/route_procs.tcl constraints/func.sdc constraints/bre.sdc $(KIT_VIEWS)

define stage
$(FLOW_RUN)/hash/$(2): flow/$(2).tcl $(FLOW_RUN)/$(1).odb $(COMMON) $(4) FORCE
	$$(inputs_hash)

$(FLOW_RUN)/$(3).odb: $(FLOW_RUN)/hash/$(2)
	@mkdir -p $(FLOW_RUN)/logs
	$(OPENROAD) flow/$(2).tcl > $(FLOW_RUN)/logs/$(3).log 2>&1 || (tail -20 $(FLOW_RUN)/logs/$(3).log; false)
endef

$(eval $(call stage,1_synth,scan,2_scan))
$(eval $(call stage,2_scan,floorplan,3_floorplan))
$(eval $(call stage,3_floorplan,macros,4_macros))
$(eval $(call stage,4_macros,pins,5_pins))
$(eval $(call stage,5_pins,taps,6_taps))
$(eval $(call stage,6_taps,power,7_power))
$(eval $(call stage,7_power,place,8_place))
$(eval $(call stage,8_place,stitch,9_stitch))
$(eval $(call stage,9_stitch,repair,10_repair))

$(FLOW_RUN)/placed.odb: $(FLOW_RUN)/10_repair.odb
	cp $< $@

# CLOCK TREE AND ROUTING
.PHONY: route gds insertion
SECTIONS_cts = CLOCKS MACROS ROUTING
SECTIONS_post_cts = REPAIR
SECTIONS_groute = ROUTING CLOCKS CONGESTION ANTENNAS REPAIR
SECTIONS_droute = ROUTING CLOCKS ROUTER ANTENNAS
SECTIONS_eco = REPAIR CLOCKS ROUTING ROUTER ANTENNAS
SECTIONS_finish = FILL

$(eval $(call stage,10_repair,cts,11_cts))
$(eval $(call stage,11_cts,post_cts,12_post_cts))
$(eval $(call stage,12_post_cts,groute,13_groute))
$(eval $(call stage,13_groute,droute,14_droute))
# Extraction reruns only when its inputs' content changes, as a stage does:
# the SPEF carries its date, so a needless rerun would redo the ECO stage.
$(FLOW_RUN)/hash/extract: flow/extract.tcl $(FLOW_RUN)/14_droute.odb FORCE
	$(inputs_hash)

$(FLOW_RUN)/14_droute_slow.spef: $(FLOW_RUN)/hash/extract
	EXTRACT_STAGE=14_droute $(OPENROAD) flow/extract.tcl > $(FLOW_RUN)/logs/extract.log 2>&1 || (tail -20 $(FLOW_RUN)/logs/extract.log; false)

$(eval $(call stage,14_droute,eco,15_eco,$(FLOW_RUN)/14_droute_slow.spef))
$(eval $(call stage,15_eco,finish,15_finish))

# SECOND REPAIR ROUND
# The finished database is extracted again with the sign-off RC and repaired
# once more, so that the repair sees the ECO stage's own reroutes and diodes:
# in run R4 those left wire repeaters driving up to 438 fF with 3.6 ns of
# slew, and the round took slew misses from 328 to 174 pins, setup at ss from
# -0.083 to -0.024 ns and antenna nets from 2 to 0 (run R4F).
SECTIONS_fix = REPAIR LOCAL CLOCKS ROUTING ROUTER ANTENNAS FILL
$(FLOW_RUN)/hash/fix_extract: flow/extract.tcl $(FLOW_RUN)/15_finish.odb FORCE
	$(inputs_hash)

$(FLOW_RUN)/15_finish_slow.spef: $(FLOW_RUN)/hash/fix_extract
	EXTRACT_STAGE=15_finish $(OPENROAD) flow/extract.tcl > $(FLOW_RUN)/logs/fix_extract.log 2>&1 || (tail -20 $(FLOW_RUN)/logs/fix_extract.log; false)

$(eval $(call stage,15_finish,fix,16_fix,$(FLOW_RUN)/15_finish_slow.spef flow/local_repair.tcl flow/eco_procs.tcl))

# SIGN-OFF ROUND
# The second round's repeaters are placed from estimates, and its reroute
# moves the slack again: in run R7 the round read +0.04 ns after its repair
# and the sign-off -0.248 ns on a path through two of them, while the flow's
# extraction of the final database read the same -0.248 ns as the sign-off.
# So the second round's database is extracted once more and repaired by
# sizing on the extracted parasitics, with repeaters on the nets that the
# extraction reads over a slew or capacitance limit, before the GDS.
SECTIONS_polish = REPAIR LOCAL ROUTING ROUTER ANTENNAS FILL POLISH
$(FLOW_RUN)/hash/polish_extract: flow/extract.tcl $(FLOW_RUN)/16_fix.odb FORCE
	$(inputs_hash)

$(FLOW_RUN)/16_fix_slow.spef: $(FLOW_RUN)/hash/polish_extract
	EXTRACT_STAGE=16_fix $(OPENROAD) flow/extract.tcl > $(FLOW_RUN)/logs/polish_extract.log 2>&1 || (tail -20 $(FLOW_RUN)/logs/polish_extract.log; false)

$(eval $(call stage,16_fix,polish,17_polish,$(FLOW_RUN)/16_fix_slow.spef flow/local_repair.tcl flow/eco_procs.tcl))

# The second sign-off round (flow/polish2.tcl) repeats the first on its
# result, extracted again, and runs the electrical round (flow/electrical.tcl)
# after its timing repair.
SECTIONS_polish2 = $(SECTIONS_polish) ELECTRICAL
$(FLOW_RUN)/hash/polish2_extract: flow/extract.tcl $(FLOW_RUN)/17_polish.odb FORCE
	$(inputs_hash)

$(FLOW_RUN)/17_polish_slow.spef: $(FLOW_RUN)/hash/polish2_extract
	EXTRACT_STAGE=17_polish $(OPENROAD) flow/extract.tcl > $(FLOW_RUN)/logs/polish2_extract.log 2>&1 || (tail -20 $(FLOW_RUN)/logs/polish2_extract.log; false)

$(eval $(call stage,17_polish,polish2,final,$(FLOW_RUN)/17_polish_slow.spef flow/polish.tcl flow/electrical.tcl flow/local_repair.tcl flow/eco_procs.tcl))

.PHONY: fix
fix: $(FLOW_RUN)/final.odb

route: $(FLOW_RUN)/final.odb
gds: $(FLOW_RUN)/final.gds

# The stream's technology file finds its LEFs relative to the DEF's folder;
# streamed from elsewhere, the GDS would lose its vias with only a warning.
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
$(FLOW_RUN)/kit/klayout.lyt: $(KIT_VIEWS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt --output $@ \
		--lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
		$(foreach cell,$(SRAM_CELLS),$(FLOW_RUN)/kit/$(cell).lef) --reference-dir $(FLOW_RUN)

$(FLOW_RUN)/final.gds: $(FLOW_RUN)/final.odb $(FLOW_RUN)/kit/klayout.lyt
	klayout -zz -rd design_name=bre -rd in_def=$(FLOW_RUN)/final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach cell,$(SRAM_CELLS),$(KIT_SRAM)/gds/$(cell).gds)" \
		-rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(FLOW_RUN)/kit/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_RUN)/logs/gds.log 2>&1 || (tail -20 $(FLOW_RUN)/logs/gds.log; false)

# Clock insertion delay of a stage's database (STAGE=11_cts, default final)
insertion:
	$(OPENROAD) scripts/insertion_delay.tcl

# REPORTS
# Reports and the check read the placed database as it stands.
report:
	$(OPENROAD) flow/report.tcl > $(FLOW_RUN)/logs/report.log 2>&1 || (tail -20 $(FLOW_RUN)/logs/report.log; false)
	$(PYTHON_EXE) flow/image.py $(FLOW_RUN)/placed.def $(FLOW_RUN)/placed.png

check:
	openroad -no_init -exit scripts/check_floorplan.tcl

FORCE:

# ECO REVISION
# Each change is a stage on the routed database: the patched RTL is
# synthesized with the flow's settings (FLOW_RUN/eco/NAME), flattened for the
# patch script, and its changed cones are copied into the database. The RTL
# copies under build/ come from the top-level eco-rounding and eco-rtl targets.
.PHONY: eco
ECO = $(FLOW_RUN)/eco
ECO_RTL_rounding = build/eco_rounding/rtl
ECO_RTL_overflow = build/eco/rtl
SECTIONS_1_rounding = SCAN CLOCKS REPAIR LOCAL ROUTING ROUTER ANTENNAS FILL
SECTIONS_2_overflow = SCAN CLOCKS REPAIR LOCAL ROUTING ROUTER ANTENNAS FILL

eco: $(ECO)/final.gds $(ECO)/final.v

# The patched netlists are the ECO sign-off's synthesis files, not
# intermediates to delete once the patch script has read them.
.PRECIOUS: $(ECO)/%/1_synth.v $(ECO)/%/flat.json

$(ECO)/%/1_synth.v: FORCE
	@test -d $(ECO_RTL_$*) || (echo "$(ECO_RTL_$*) is missing: run make eco-rounding eco-rtl"; false)
	$(MAKE) --no-print-directory -f flow/Makefile synth FLOW_RUN=$(ECO)/$* VERILOG_FILES="$(sort $(wildcard $(ECO_RTL_$*)/*.sv))"

# The patch script reads one flat netlist; hierarchy is kept in the names.
$(ECO)/%/flat.json: $(ECO)/%/1_synth.v
	yosys -q -p "read_liberty -lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib; \
		$(foreach lib,$(wildcard $(ECO)/$*/kit/*.lib),read_liberty -lib $(lib);) \
		read_verilog $<; hierarchy -top bre; setattr -mod -unset keep_hierarchy *; flatten; write_json $@"

# The base revision's netlist names the tie nets that repair split off a
# constant net, so that the patch search can cut at them.
$(FLOW_RUN)/1_synth.v: $(FLOW_RUN)/1_synth.odb

$(FLOW_RUN)/base_flat.json: $(FLOW_RUN)/1_synth.v
	yosys -q -p "read_liberty -lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib; \
		$(foreach lib,$(wildcard $(FLOW_RUN)/kit/*.lib),read_liberty -lib $(lib);) \
		read_verilog $<; hierarchy -top bre; setattr -mod -unset keep_hierarchy *; flatten; write_json $@"

define eco_stage
$(ECO)/hash/$(2): flow/eco_$(1).tcl flow/eco_stage.tcl flow/local_repair.tcl flow/eco_patch.py flow/eco_fill.tcl $(FLOW_RUN)/$(3).odb $(ECO)/$(1)/flat.json $(FLOW_RUN)/base_flat.json $(COMMON) FORCE
	$$(inputs_hash)

# The stage, then its fill in a session of its own (flow/eco_fill.tcl).
$(ECO)/$(2).odb: $(ECO)/hash/$(2)
	@mkdir -p $(ECO)/logs
	$(OPENROAD) flow/eco_$(1).tcl > $(ECO)/logs/$(2).log 2>&1 || (tail -20 $(ECO)/logs/$(2).log; false)
	ECO_FILL_STAGE=eco/$(2) $(OPENROAD) flow/eco_fill.tcl > $(ECO)/logs/$(2)_fill.log 2>&1 || (tail -20 $(ECO)/logs/$(2)_fill.log; false)
endef

$(eval $(call eco_stage,rounding,1_rounding,final))
$(eval $(call eco_stage,overflow,2_overflow,eco/1_rounding))

# The ECO sign-off round (flow/eco_polish.tcl): the overflow stage's
# database extracted, repeaters on the routed wires of its violating nets,
# and its own cells resized on that extraction.
SECTIONS_3_polish = REPAIR ROUTING ROUTER ANTENNAS FILL POLISH ELECTRICAL ECO
$(ECO)/hash/polish_extract: flow/extract.tcl $(ECO)/2_overflow.odb FORCE
	$(inputs_hash)

$(ECO)/2_overflow_slow.spef: $(ECO)/hash/polish_extract
	EXTRACT_STAGE=eco/2_overflow $(OPENROAD) flow/extract.tcl > $(ECO)/logs/polish_extract.log 2>&1 || (tail -20 $(ECO)/logs/polish_extract.log; false)

$(ECO)/hash/3_polish: flow/eco_polish.tcl flow/electrical.tcl flow/route_repeaters.tcl flow/route_repeaters.py flow/local_repair.tcl flow/eco_procs.tcl $(ECO)/1_rounding.odb $(ECO)/2_overflow.odb $(ECO)/2_overflow_slow.spef $(COMMON) FORCE
	$(inputs_hash)

$(ECO)/3_polish.odb: $(ECO)/hash/3_polish
	$(OPENROAD) flow/eco_polish.tcl > $(ECO)/logs/3_polish.log 2>&1 || (tail -20 $(ECO)/logs/3_polish.log; false)

$(ECO)/final.odb: $(ECO)/3_polish.odb
	cp $< $@
	cp $(ECO)/3_polish.def $(ECO)/final.def
	cp $(ECO)/3_polish.v $(ECO)/final.v
	grep '^chain ' $(ECO)/logs/2_overflow.log > $(ECO)/logs/chains.log

$(ECO)/final.v: $(ECO)/final.odb

$(ECO)/kit/klayout.lyt: $(KIT_VIEWS)
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt --output $@ \
		--lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
		$(foreach cell,$(SRAM_CELLS),$(FLOW_RUN)/kit/$(cell).lef) --reference-dir $(ECO)

$(ECO)/final.gds: $(ECO)/final.odb $(ECO)/kit/klayout.lyt
	klayout -zz -rd design_name=bre -rd in_def=$(ECO)/final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach cell,$(SRAM_CELLS),$(KIT_SRAM)/gds/$(cell).gds)" \
		-rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(ECO)/kit/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO)/logs/gds.log 2>&1 || (tail -20 $(ECO)/logs/gds.log; false)

# HAND-OFF VIEWS
# One make views writes both revisions, each from its final database and GDS
# as they stand:
#
#   FLOW_RUN/views/base/   from FLOW_RUN/final.odb and FLOW_RUN/final.gds
#   FLOW_RUN/views/eco/    from FLOW_RUN/eco/final.odb and FLOW_RUN/eco/final.gds
#
#   bre.gds                       layout, linked from the run (copied across file systems)
#   bre.lef                       abstract, tt_025C_1v80
#   bre.v                         netlist without fill, tap and decap cells
#   bre_<corner>.spef             parasitics at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
#   bre_<corner>.lib              timing model in func mode, same three corners
#   bre_func.sdc, bre_shift.sdc   constraints of each mode, resolved at ss_100C_1v60
#
# Each view is written in an OpenROAD session of its own with one corner
# loaded. The databases are not rebuilt here. A checksum of each stands in
# for it, so views of a copied run folder start no flow stage.
.PHONY: views views-base views-eco
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
VIEW_DB_base = $(FLOW_RUN)/final.odb
VIEW_DB_eco = $(ECO)/final.odb
VIEW_GDS_base = $(FLOW_RUN)/final.gds
VIEW_GDS_eco = $(ECO)/final.gds
VIEW_MAKE_base = make gds
VIEW_MAKE_eco = make eco
SECTIONS_views = FLOORPLAN FILL

view_files = $(addprefix $(FLOW_RUN)/views/$(1)/,bre.gds bre.lef bre.v \
	$(foreach corner,$(VIEW_CORNERS),bre_$(corner).spef bre_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),bre_$(mode).sdc))

views: views-base views-eco
views-base: $(call view_files,base)
views-eco: $(call view_files,eco)

$(FLOW_RUN)/hash/views: flow/views.tcl flow/settings.tcl $(KIT_VIEWS) FORCE
	$(inputs_hash)

# revision, script, corner, mode
define view_session
	@mkdir -p $(dir $@) $(FLOW_RUN)/logs
	REVISION=$(1) VIEW_DB=$(VIEW_DB_$(1)) VIEW_DIR=$(dir $@) CORNER=$(3) MODE=$(4) \
		$(OPENROAD) flow/views_$(2).tcl > $(FLOW_RUN)/logs/views_$(1)_$(notdir $@).log 2>&1 \
		|| (tail -20 $(FLOW_RUN)/logs/views_$(1)_$(notdir $@).log; false)
	@test -s $@ || (echo "$@ was not written"; false)
endef

define revision_views
$(FLOW_RUN)/hash/views_$(1): FORCE
	@test -s $(VIEW_DB_$(1)) || (echo "$(VIEW_DB_$(1)) is missing: run $(VIEW_MAKE_$(1))"; false)
	@mkdir -p $$(dir $$@)
	@sha256sum $(VIEW_DB_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_RUN)/views/$(1)/bre.gds: FORCE
	@test -s $(VIEW_GDS_$(1)) || (echo "$(VIEW_GDS_$(1)) is missing: run $(VIEW_MAKE_$(1))"; false)
	@test $(VIEW_GDS_$(1)) -nt $(VIEW_DB_$(1)) || (echo "$(VIEW_GDS_$(1)) is older than $(VIEW_DB_$(1)): run $(VIEW_MAKE_$(1))"; false)
	@mkdir -p $$(dir $$@)
	@test $$@ -ef $(VIEW_GDS_$(1)) || ln -f $(VIEW_GDS_$(1)) $$@ 2>/dev/null || cp $(VIEW_GDS_$(1)) $$@

$(FLOW_RUN)/views/$(1)/bre.lef: flow/views_lef.tcl $(FLOW_RUN)/hash/views_$(1) $(FLOW_RUN)/hash/views
	$$(call view_session,$(1),lef,tt_025C_1v80)

$(FLOW_RUN)/views/$(1)/bre.v: flow/views_netlist.tcl $(FLOW_RUN)/hash/views_$(1) $(FLOW_RUN)/hash/views
	$$(call view_session,$(1),netlist,tt_025C_1v80)

$(foreach corner,$(VIEW_CORNERS),$(FLOW_RUN)/views/$(1)/bre_$(corner).spef): $(FLOW_RUN)/views/$(1)/bre_%.spef: \
		flow/views_spef.tcl $(FLOW_RUN)/hash/views_$(1) $(FLOW_RUN)/hash/views
	$$(call view_session,$(1),spef,$$*)

$(foreach corner,$(VIEW_CORNERS),$(FLOW_RUN)/views/$(1)/bre_$(corner).lib): $(FLOW_RUN)/views/$(1)/bre_%.lib: \
		flow/views_lib.tcl $(FLOW_RUN)/views/$(1)/bre_%.spef constraints/func.sdc constraints/bre.sdc $(FLOW_RUN)/hash/views
	$$(call view_session,$(1),lib,$$*)

$(foreach mode,$(VIEW_MODES),$(FLOW_RUN)/views/$(1)/bre_$(mode).sdc): $(FLOW_RUN)/views/$(1)/bre_%.sdc: \
		flow/views_sdc.tcl $(FLOW_RUN)/views/$(1)/bre_ss_100C_1v60.spef constraints/%.sdc constraints/bre.sdc $(FLOW_RUN)/hash/views
	$$(call view_session,$(1),sdc,ss_100C_1v60,$$*)
endef

$(eval $(call revision_views,base))
$(eval $(call revision_views,eco))
