.DEFAULT_GOAL := place
.PHONY: FORCE
# Stamps made by pattern rules must stay, or make would skip their hash
# check next time.
.NOTINTERMEDIATE:

# ============================================================================
# FLOW
# Synthesis to placement for both levels. The partition comes first, because
# the top reads its abstract and timing views. A stage reruns when the content
# of one of its inputs changes (scripts, settings, constraints, or the files
# that the stage before it wrote), never because of a file's date.
# ============================================================================

THREADS := 6
LEVELS := ltc_port ltc_top
RTL_FILES := $(sort $(wildcard rtl/*.sv))
# Each level's synthesis reads, and reruns for, only the sources it
# elaborates: the partition its own units and the two synchronizers, the top
# the rest (the partition is a black box there).
RTL_FILES_ltc_port := $(filter rtl/ltc_port%.sv rtl/ltc_sync.sv rtl/ltc_reset_sync.sv,$(RTL_FILES))
RTL_FILES_ltc_top := $(filter-out rtl/ltc_port%.sv,$(RTL_FILES))
FIFO_DEPTH ?=

OPENROAD = LEVEL=$(1) THREADS=$(THREADS) openroad -no_init -no_splash -threads $(THREADS) -exit
FLOW_COMMON := flow/platform.tcl flow/common.tcl

# settings sections that each stage reads
SECTIONS_synth := DESIGN SYNTHESIS
SECTIONS_floorplan := DESIGN FLOORPLAN
SECTIONS_pdn := DESIGN POWER
SECTIONS_gpl := DESIGN FLOORPLAN SCAN PLACEMENT
SECTIONS_place := DESIGN PLACEMENT
SECTIONS_views := DESIGN
SECTIONS_cts := DESIGN CLOCKS
SECTIONS_repair := DESIGN PLACEMENT REPAIR
SECTIONS_vt := DESIGN PLACEMENT REPAIR ROUTING
SECTIONS_shift := DESIGN PLACEMENT REPAIR
SECTIONS_grt := DESIGN PLACEMENT REPAIR ROUTING
SECTIONS_route := DESIGN ROUTING
SECTIONS_antenna := DESIGN ROUTING
SECTIONS_fill := DESIGN FINISH
SECTIONS_final := DESIGN FINISH
SECTIONS_eco := DESIGN PLACEMENT REPAIR ROUTING ECO FINISH
SECTIONS_sdc := DESIGN
SECTIONS_trunk := DESIGN CLOCKS

# $(call inputs,LEVEL,STAGE,TARGET) writes a stage's stamp: the hashes of its
# order-only prerequisites, which are the stage's input files, of its settings
# sections and of FIFO_DEPTH. The stage's recipe ends with $(record_inputs),
# which keeps the stamp as STAMP.built. While the two agree and the target
# exists, the stamp is dated 1970 so that it never looks newer than the target,
# and a fresh checkout over an old build folder reruns nothing. A stage whose
# inputs changed loses its record before it runs, so that it runs again after
# a failure. ADOPT=1 takes an existing target that has no record yet as built
# from its inputs as they stand.
define inputs
	@mkdir -p $(@D)
	@sha256sum $| > $@
	@for section in $(SECTIONS_$(2)); do \
	  awk -v header="# $$section" '/^# [A-Z][A-Z ]*$$/ { on = ($$0 == header) } on' flow/$(1)/settings.tcl; \
	done | sha256sum >> $@
	@echo "FIFO_DEPTH=$(FIFO_DEPTH)" >> $@
	@if [ -n "$(ADOPT)" ] && [ -e $(3) ] && [ ! -e $@.built ]; then cp $@ $@.built; fi
	@if [ -e $(3) ] && cmp -s $@ $@.built; then \
	  touch -d @0 $@; \
	else \
	  rm -f $@.built; echo "$(1) $(@F): inputs changed"; \
	fi
endef
record_inputs = @cp $< $<.built

# $(call stamp,LEVEL,STAGE,FILES): hash of the files and of the stage's
# settings sections, rewritten only when it changes. Only the top's ECO rule
# still uses it, together with its database's date.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(3); \
	   for section in $(SECTIONS_$(2)); do \
	     sed -n "/^# $$section\$$/,/^\$$/p" flow/$(1)/settings.tcl; \
	   done | md5sum; \
	   echo "FIFO_DEPTH=$(FIFO_DEPTH)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1) $(2): inputs changed"; fi
endef

# $(call run,LEVEL,LOG,COMMAND)
define run
	@mkdir -p build/$(1)/logs build/$(1)/reports build/$(1)/kit
	@echo "$(1): $(notdir $(2))"
	@start=$$(date +%s); \
	if $(3) > $(2) 2>&1; then \
	  echo "$(1): $(notdir $(2)) done in $$(( $$(date +%s) - start )) s" | tee -a build/$(1)/logs/runtimes.txt; \
	else \
	  tail -20 $(2); echo "$(1): $(notdir $(2)) failed, see $(2)"; exit 1; \
	fi
endef

define level_rules
build/$(1)/stamps/synth: FORCE | flow/synth.tcl flow/platform.tcl flow/clock_mux_map.v flow/abc_speed.abc \
  $$(RTL_FILES_$(1)) $$(SYNTH_NEEDS_$(1))
	$$(call inputs,$(1),synth,build/$(1)/1_synth.v)
build/$(1)/stamps/floorplan: FORCE | build/$(1)/1_synth.v $$(VIEWS_NEEDS_$(1)) $$(FLOW_COMMON) flow/scan.tcl \
  flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl $$(wildcard flow/$(1)/clock_cells.tcl) constraints/$(1)_func.sdc \
  $$(SDC_NEEDS_$(1))
	$$(call inputs,$(1),floorplan,build/$(1)/2_floorplan.odb)
build/$(1)/stamps/pdn: FORCE | build/$(1)/2_floorplan.odb $$(FLOW_COMMON) flow/$(1)/pdn.tcl \
  $$(wildcard flow/$(1)/bumps.tcl) constraints/$(1)_func.sdc $$(SDC_NEEDS_$(1))
	$$(call inputs,$(1),pdn,build/$(1)/3_pdn.odb)
build/$(1)/stamps/gpl: FORCE | build/$(1)/3_pdn.odb $$(FLOW_COMMON) flow/scan.tcl flow/global_place.tcl \
  flow/$(1)/pins.tcl $$(wildcard flow/$(1)/held_cells.tcl) constraints/$(1)_func.sdc $$(SDC_NEEDS_$(1))
	$$(call inputs,$(1),gpl,build/$(1)/3_gpl.odb)
build/$(1)/stamps/place: FORCE | build/$(1)/3_gpl.odb $$(FLOW_COMMON) flow/place.tcl constraints/$(1)_func.sdc \
  $$(SDC_NEEDS_$(1))
	$$(call inputs,$(1),place,build/$(1)/4_place.odb)

build/$(1)/1_synth.v: build/$(1)/stamps/synth
	$$(call run,$(1),build/$(1)/logs/1_synth.log,LEVEL=$(1) RTL_FILES="$$(RTL_FILES_$(1))" FIFO_DEPTH="$$(FIFO_DEPTH)" yosys -c flow/synth.tcl)
	$$(record_inputs)
build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan
	$$(call run,$(1),build/$(1)/logs/2_floorplan.log,$$(call OPENROAD,$(1)) flow/$(1)/floorplan.tcl)
	$$(record_inputs)
build/$(1)/3_pdn.odb: build/$(1)/stamps/pdn
	$$(call run,$(1),build/$(1)/logs/3_pdn.log,$$(call OPENROAD,$(1)) flow/$(1)/pdn.tcl)
	$$(record_inputs)
build/$(1)/3_gpl.odb: build/$(1)/stamps/gpl
	$$(call run,$(1),build/$(1)/logs/3_gpl.log,$$(call OPENROAD,$(1)) flow/global_place.tcl)
	$$(record_inputs)
build/$(1)/4_place.odb: build/$(1)/stamps/place
	$$(call run,$(1),build/$(1)/logs/4_place.log,$$(call OPENROAD,$(1)) flow/place.tcl)
	$$(record_inputs)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-gpl $(1)-place
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-pdn: build/$(1)/3_pdn.odb
$(1)-gpl: build/$(1)/3_gpl.odb
$(1)-place: build/$(1)/4_place.odb
endef

# The top reads the partition's views: LEF from SS, Liberty at every corner,
# each corner in its own session.
PORT_VIEWS := build/ltc_port/ltc_port.lef $(foreach corner,SS TT FF,build/ltc_port/ltc_port_$(corner).lib)
SYNTH_NEEDS_ltc_top := build/ltc_port/ltc_port_SS.lib
VIEWS_NEEDS_ltc_top := $(PORT_VIEWS)

# The top's constraints take the partition's scan chain split from the
# report that its global placement writes.
SDC_NEEDS_ltc_top := constraints/scan_chains.tcl build/ltc_port/reports/3_gpl.chains.txt
build/ltc_port/reports/3_gpl.chains.txt: build/ltc_port/3_gpl.odb

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Early views from placement, so that CI and the top can start before the
# partition is routed
build/ltc_port/stamps/views_%: FORCE | build/ltc_port/4_place.odb $(FLOW_COMMON) flow/views.tcl \
  constraints/ltc_port_func.sdc
	$(call inputs,ltc_port,views,build/ltc_port/ltc_port_$*.lib)
build/ltc_port/ltc_port_%.lib: build/ltc_port/stamps/views_%
	$(call run,ltc_port,build/ltc_port/logs/5_views_$*.log,VIEW_CORNER=$* VIEW_SOURCE=4_place $(call OPENROAD,ltc_port) flow/views.tcl)
	$(record_inputs)
build/ltc_port/ltc_port.lef: build/ltc_port/ltc_port_SS.lib

.PHONY: synth floorplan pdn gpl place ltc_port-views ci-place
synth floorplan pdn gpl place: %: $(foreach level,$(LEVELS),$(level)-%)
ltc_port-views: $(PORT_VIEWS)

# ============================================================================
# BACK END
# Clock trees, repair, routing and finishing of each level, then the
# hand-off views. The partition's tree is built by the tree builder, the
# top's core_clk trunk by its own script with trees below the taps.
# ============================================================================

PORT := build/ltc_port
TOP := build/ltc_top
PYTHON_EXE ?= python3

# The top's trees and later stages time the partition by its hand-off views.
BACKEND_ENV_ltc_top := BLOCK_VIEWS=handoff
BACKEND_NEEDS_ltc_top = $(foreach corner,SS TT FF,$(PORT)/handoff/ltc_port_$(corner).lib)

define backend_rules
BACKEND_COMMON_$(1) := $$(FLOW_COMMON) flow/report.tcl constraints/$(1)_func.sdc $$(SDC_NEEDS_$(1))
BACKEND_INPUTS_$(1) := $$(BACKEND_COMMON_$(1)) $$(BACKEND_NEEDS_$(1))

build/$(1)/stamps/cts: FORCE | build/$(1)/4_place.odb $$(BACKEND_INPUTS_$(1)) flow/$(1)/cts.tcl \
  $$(wildcard flow/$(1)/notch.tcl) $$(wildcard flow/$(1)/names.tcl)
	$$(call inputs,$(1),cts,build/$(1)/5_cts.odb)
build/$(1)/stamps/repair: FORCE | build/$(1)/5_cts.odb $$(BACKEND_INPUTS_$(1)) flow/repair.tcl
	$$(call inputs,$(1),repair,build/$(1)/5_repair.odb)
build/$(1)/stamps/shift: FORCE | build/$(1)/$$(SHIFT_SOURCE_$(1)).odb $$(BACKEND_INPUTS_$(1)) flow/shift_hold.tcl \
  constraints/$(1)_shift.sdc
	$$(call inputs,$(1),shift,build/$(1)/5_shift.odb)
build/$(1)/stamps/grt: FORCE | build/$(1)/5_shift.odb $$(BACKEND_INPUTS_$(1)) flow/global_route.tcl
	$$(call inputs,$(1),grt,build/$(1)/6_grt.odb)
build/$(1)/stamps/route: FORCE | build/$(1)/6_grt.odb $$(BACKEND_INPUTS_$(1)) flow/detail_route.tcl
	$$(call inputs,$(1),route,build/$(1)/7_route.odb)
build/$(1)/stamps/antenna: FORCE | build/$(1)/7_route.odb $$(BACKEND_INPUTS_$(1)) flow/antenna.tcl
	$$(call inputs,$(1),antenna,build/$(1)/8_antenna.odb)
build/$(1)/stamps/fill: FORCE | build/$(1)/8_antenna.odb $$(BACKEND_INPUTS_$(1)) flow/fill.tcl
	$$(call inputs,$(1),fill,build/$(1)/9_fill.odb)
build/$(1)/stamps/final: FORCE | build/$(1)/$$(FINAL_SOURCE_$(1)).odb $$(BACKEND_INPUTS_$(1)) flow/final.tcl
	$$(call inputs,$(1),final,build/$(1)/6_final.odb)

build/$(1)/5_cts.odb: build/$(1)/stamps/cts
	$$(call run,$(1),build/$(1)/logs/5_cts.log,$$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/$(1)/cts.tcl)
	$$(record_inputs)
build/$(1)/5_repair.odb: build/$(1)/stamps/repair
	$$(call run,$(1),build/$(1)/logs/5_repair.log,$$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/repair.tcl)
	$$(record_inputs)
ifeq ($(1),ltc_top)
# The top's failing paths take SLVT cells after repair (flow/ltc_top/vt_swap.tcl).
build/$(1)/stamps/vt: FORCE | build/$(1)/5_repair.odb $$(BACKEND_INPUTS_$(1)) flow/$(1)/vt_swap.tcl
	$$(call inputs,$(1),vt,build/$(1)/5_vt.odb)
build/$(1)/5_vt.odb: build/$(1)/stamps/vt
	$$(call run,$(1),build/$(1)/logs/5_vt.log,$$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/$(1)/vt_swap.tcl)
	$$(record_inputs)
build/$(1)/5_shift.odb: build/$(1)/stamps/shift
	$$(call run,$(1),build/$(1)/logs/5_shift_SS.log,SHIFT_CORNER=SS SHIFT_SOURCE=5_vt SHIFT_STAGE=5_shift_SS $$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/shift_hold.tcl)
	$$(call run,$(1),build/$(1)/logs/5_shift.log,SHIFT_CORNER=FF SHIFT_SOURCE=5_shift_SS SHIFT_STAGE=5_shift $$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/shift_hold.tcl)
	$$(record_inputs)
else
build/$(1)/5_shift.odb: build/$(1)/stamps/shift
	$$(call run,$(1),build/$(1)/logs/5_shift.log,$$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/shift_hold.tcl)
	$$(record_inputs)
endif
build/$(1)/6_grt.odb: build/$(1)/stamps/grt
	$$(call run,$(1),build/$(1)/logs/6_grt.log,$$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/global_route.tcl)
	$$(record_inputs)
build/$(1)/7_route.odb: build/$(1)/stamps/route
	$$(call run,$(1),build/$(1)/logs/7_route.log,$$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/detail_route.tcl)
	$$(record_inputs)
build/$(1)/8_antenna.odb: build/$(1)/stamps/antenna
	$$(call run,$(1),build/$(1)/logs/8_antenna.log,$$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/antenna.tcl)
	$$(record_inputs)
build/$(1)/9_fill.odb: build/$(1)/stamps/fill
	$$(call run,$(1),build/$(1)/logs/9_fill.log,$$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/fill.tcl)
	$$(record_inputs)

# The final database and GDS keep the names that both sign-off
# configurations read. The final stage also writes the DEF, and the netlist
# and each corner's SPEF into the hand-off folder.
build/$(1)/6_final.odb: build/$(1)/stamps/final
	$$(call run,$(1),build/$(1)/logs/6_final.log,FINAL_SOURCE=$$(FINAL_SOURCE_$(1)) $$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/final.tcl)
	$$(record_inputs)
build/$(1)/6_final.def build/$(1)/handoff/$(1).v $(foreach corner,SS TT FF,build/$(1)/handoff/$(1)_$(corner).spef): \
  build/$(1)/6_final.odb

build/$(1)/stamps/gds: FORCE | build/$(1)/6_final.def flow/stream.py $$(STREAM_LEFS_$(1)) $$(STREAM_BLOCKS_$(1))
	$$(call inputs,$(1),gds,build/$(1)/6_final.gds)
build/$(1)/6_final.gds: build/$(1)/stamps/gds
	$$(call run,$(1),build/$(1)/logs/6_gds.log,$$(STREAM_ENV_$(1)) $$(PYTHON_EXE) flow/stream.py build/$(1)/6_final.def $$@ $(1) $$(STREAM_LEFS_$(1)) $$(STREAM_BLOCKS_$(1)))
	$$(record_inputs)

.PHONY: $(1)-cts $(1)-repair $(1)-shift $(1)-grt $(1)-route $(1)-antenna $(1)-fill $(1)-final $(1)-gds
$(1)-cts: build/$(1)/5_cts.odb
$(1)-repair: build/$(1)/5_repair.odb
ifeq ($(1),ltc_top)
.PHONY: $(1)-vt
$(1)-vt: build/$(1)/5_vt.odb
endif
$(1)-shift: build/$(1)/5_shift.odb
$(1)-grt: build/$(1)/6_grt.odb
$(1)-route: build/$(1)/7_route.odb
$(1)-antenna: build/$(1)/8_antenna.odb
$(1)-fill: build/$(1)/9_fill.odb
$(1)-final: build/$(1)/6_final.odb
$(1)-gds: build/$(1)/6_final.gds
endef

# The top's stream merges the routed partition's GDS. The SRAMs ship a LEF
# and no layout, so their cells stay empty. Paths stay relative, so that a
# checkout elsewhere hashes the same inputs; the stream makes them absolute.
STREAM_LEFS_ltc_top = $(PORT)/ltc_port.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
STREAM_BLOCKS_ltc_top = $(PORT)/6_final.gds
STREAM_ENV_ltc_top = GDS_ALLOW_EMPTY='fakeregfile_.*'

SHIFT_SOURCE_ltc_port := 5_repair
SHIFT_SOURCE_ltc_top := 5_vt

# The final stage reads the fill stage's database, and the top's final
# stage the ECO's below.
FINAL_SOURCE_ltc_port := 9_fill
FINAL_SOURCE_ltc_top := 9_eco

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# ECO on the routed top (flow/ltc_top/eco.tcl), from the antenna stage's
# database and the routed extraction: SLVT on failing setup paths and hold
# in mode func at every corner, hold in mode shift one corner a session,
# then the detailed route of the touched nets, antenna check and fill.
build/ltc_top/stamps/eco: FORCE | $(TOP)/8_antenna.odb $(TOP)/7_route.spef $(BACKEND_INPUTS_ltc_top) \
  flow/ltc_top/eco.tcl flow/ltc_top/notch.tcl flow/ltc_top/names.tcl constraints/ltc_top_shift.sdc
	$(call inputs,ltc_top,eco,$(TOP)/9_eco.odb)
$(TOP)/7_route.spef: $(TOP)/7_route.odb
$(TOP)/9_eco.odb: $(TOP)/stamps/eco
	$(call run,ltc_top,$(TOP)/logs/9_eco_func.log,ECO_STEP=func ECO_CORNERS="SS TT FF" ECO_SOURCE=8_antenna ECO_STAGE=9_eco_func $(BACKEND_ENV_ltc_top) $(call OPENROAD,ltc_top) flow/ltc_top/eco.tcl)
	$(call run,ltc_top,$(TOP)/logs/9_eco_shift_SS.log,ECO_STEP=shift ECO_CORNERS=SS ECO_SOURCE=9_eco_func ECO_STAGE=9_eco_shift_SS $(BACKEND_ENV_ltc_top) $(call OPENROAD,ltc_top) flow/ltc_top/eco.tcl)
	$(call run,ltc_top,$(TOP)/logs/9_eco_shift_FF.log,ECO_STEP=shift ECO_CORNERS=FF ECO_SOURCE=9_eco_shift_SS ECO_STAGE=9_eco_edit $(BACKEND_ENV_ltc_top) $(call OPENROAD,ltc_top) flow/ltc_top/eco.tcl)
	$(call run,ltc_top,$(TOP)/logs/9_eco_route.log,ECO_STEP=route ECO_SOURCE=9_eco_edit ECO_STAGE=9_eco $(BACKEND_ENV_ltc_top) $(call OPENROAD,ltc_top) flow/ltc_top/eco.tcl)
	$(record_inputs)
.PHONY: ltc_top-eco
ltc_top-eco: $(TOP)/9_eco.odb

# The top's bump feed points into its sign-off configuration
.PHONY: ltc_top-bump-sources
ltc_top-bump-sources: $(TOP)/3_pdn.odb
	python3 flow/bump_sources.py $(TOP)/reports/3_pdn.bumps.toml signoff/ltc_top.toml

# HAND-OFF VIEWS
# Timing views one corner a session and each mode's constraints, from the
# final database with its extracted parasitics. The views' sessions read the
# constraints without their input drivers (flow/views.tcl).
define handoff_rules
build/$(1)/stamps/lib_%: FORCE | build/$(1)/6_final.odb build/$(1)/handoff/$(1)_%.spef $$(FLOW_COMMON) \
  flow/views.tcl constraints/$(1)_func.sdc $$(SDC_NEEDS_$(1)) $$(BACKEND_NEEDS_$(1))
	$$(call inputs,$(1),views,build/$(1)/handoff/$(1)_$$*.lib)
build/$(1)/handoff/$(1)_%.lib: build/$(1)/stamps/lib_%
	$$(call run,$(1),build/$(1)/logs/handoff_$$*.log,VIEW_CORNER=$$* VIEW_SOURCE=6_final $$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/views.tcl)
	$$(record_inputs)
build/$(1)/handoff/$(1).lef: build/$(1)/handoff/$(1)_SS.lib

build/$(1)/stamps/sdc_%: FORCE | build/$(1)/6_final.odb $(foreach corner,SS FF,build/$(1)/handoff/$(1)_$(corner).spef) \
  $$(FLOW_COMMON) flow/report.tcl flow/write_sdc.tcl constraints/$(1)_%.sdc $$(SDC_NEEDS_$(1)) $$(BACKEND_NEEDS_$(1))
	$$(call inputs,$(1),sdc,build/$(1)/handoff/$(1)_$$*.sdc)
build/$(1)/handoff/$(1)_%.sdc: build/$(1)/stamps/sdc_%
	$$(call run,$(1),build/$(1)/logs/handoff_$$*.log,SDC_MODE=$$* $$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/write_sdc.tcl)
	$$(record_inputs)

.PHONY: $(1)-handoff
$(1)-handoff: build/$(1)/6_final.gds build/$(1)/handoff/$(1).lef \
  $(foreach corner,SS TT FF,build/$(1)/handoff/$(1)_$(corner).lib) \
  $(foreach mode,func shift,build/$(1)/handoff/$(1)_$(mode).sdc)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# TRUNK AND ENABLE REPORT
# Arrival at every gate output and core_clk sink, and enable slack at every
# gate, at SS and FF, on the top at one of its clock stages. Each partition
# counts as its pin and the latency range of its view.
TRUNK_STAGE ?= 5_cts
$(TOP)/stamps/trunk_%: FORCE | $(TOP)/%.odb $(FLOW_COMMON) flow/ltc_top/trunk_report.tcl \
  constraints/ltc_top_func.sdc $(SDC_NEEDS_ltc_top) $(BACKEND_NEEDS_ltc_top)
	$(call inputs,ltc_top,trunk,$(TOP)/reports/$*.trunk.txt)
$(TOP)/stamps/trunk_6_final: | $(foreach corner,SS FF,$(TOP)/handoff/ltc_top_$(corner).spef)
$(TOP)/reports/%.trunk.txt: $(TOP)/stamps/trunk_%
	$(call run,ltc_top,$(TOP)/logs/trunk_$*.log,TRUNK_STAGE=$* $(call OPENROAD,ltc_top) flow/ltc_top/trunk_report.tcl)
	$(record_inputs)

.PHONY: ltc_port-picture ltc_top-trunk
ltc_top-trunk: $(TOP)/reports/$(TRUNK_STAGE).trunk.txt

# FLAT CLOCK ARRIVALS
# Early and late arrival at every register clock pin of both levels, flat, in
# mode func at SS and FF (checks/flat_timing.py on the hand-off netlists and
# SPEF, about 15 minutes and 6 GB a corner). The slack verdict belongs to the
# target checks, so the session's status is not the rule's: only a session
# that did not finish fails here.
$(TOP)/stamps/arrivals_%: FORCE | $(TOP)/handoff/ltc_top.v $(TOP)/handoff/ltc_top_%.spef $(PORT)/handoff/ltc_port.v \
  $(PORT)/handoff/ltc_port_%.spef checks/flat_timing.py checks/flat_timing.tcl constraints/ltc_top_func.sdc \
  $(SDC_NEEDS_ltc_top)
	$(call inputs,ltc_top,arrivals,$(TOP)/reports/6_final.arrivals_$*.txt)
$(TOP)/reports/6_final.arrivals_%.txt: $(TOP)/stamps/arrivals_%
	@echo "ltc_top: flat clock arrivals at $*"
	@FLAT_MODES=func FLAT_CORNERS=$* FLAT_OUT=$(TOP)/flat_$* FLAT_THREADS=$(THREADS) \
	  python3 checks/flat_timing.py > $(TOP)/logs/arrivals_$*.log 2>&1 || true
	@grep -q "^flat timing session done" $(TOP)/flat_$*/flat_timing_func_$*.log || \
	  { tail -5 $(TOP)/logs/arrivals_$*.log; echo "ltc_top: flat session at $* did not finish"; exit 1; }
	@cp $(TOP)/flat_$*/flat_timing_func_$*.arrivals.txt $@
	$(record_inputs)

ltc_port-picture: $(PORT)/6_final.odb
	$(PYTHON_EXE) flow/picture.py $(PORT)/6_final.def runs/ltc_port_routed.png --wires

# The placed top's picture, with the partition drawn from its abstract
.PHONY: ltc_top-picture
ltc_top-picture: $(TOP)/4_place.odb
	$(call run,ltc_top,$(TOP)/logs/def_4_place.log,DEF_STAGE=4_place $(call OPENROAD,ltc_top) flow/write_def.tcl)
	$(PYTHON_EXE) flow/picture.py $(TOP)/4_place.def runs/ltc_top_placed.png $(abspath $(PORT)/ltc_port.lef)

# The routed top's picture, wires only, with the partition from its abstract
.PHONY: ltc_top-routed-picture
ltc_top-routed-picture: $(TOP)/6_final.odb
	$(PYTHON_EXE) flow/picture.py $(TOP)/6_final.def runs/ltc_top_routed.png $(abspath $(PORT)/ltc_port.lef) --wires

# ============================================================================
# HAND-OFF
# Both levels' views, the trunk and enable report and the flat clock
# arrivals, copied to build/handoff with a manifest of their hashes.
# handoff-collect starts no flow stage: HANDOFF_FROM names the build folder
# it copies from, and HANDOFF_RUN the run that made it.
# ============================================================================

HANDOFF_FROM ?= build
HANDOFF_RUN ?= unnamed
HANDOFF_VIEWS = $(1).lef $(1).v $(foreach corner,SS TT FF,$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,func shift,$(1)_$(mode).sdc)

.PHONY: handoff handoff-collect
handoff: ltc_port-handoff ltc_top-handoff $(TOP)/reports/6_final.trunk.txt \
  $(foreach corner,SS FF,$(TOP)/reports/6_final.arrivals_$(corner).txt)
	@$(MAKE) --no-print-directory handoff-collect

handoff-collect:
	@rm -rf build/handoff
	@mkdir -p $(foreach level,$(LEVELS),build/handoff/$(level))
	@set -e; \
	for level in $(LEVELS); do \
	  cp $(HANDOFF_FROM)/$$level/6_final.gds build/handoff/$$level/$$level.gds; \
	done; \
	for name in $(call HANDOFF_VIEWS,ltc_port); do cp $(HANDOFF_FROM)/ltc_port/handoff/$$name build/handoff/ltc_port; done; \
	for name in $(call HANDOFF_VIEWS,ltc_top); do cp $(HANDOFF_FROM)/ltc_top/handoff/$$name build/handoff/ltc_top; done; \
	cp $(HANDOFF_FROM)/ltc_top/reports/6_final.trunk.txt build/handoff/ltc_top/ltc_top_trunk.txt; \
	cp $(HANDOFF_FROM)/ltc_top/reports/6_final.trunk_sinks.txt build/handoff/ltc_top/ltc_top_trunk_sinks.txt; \
	for corner in SS FF; do \
	  cp $(HANDOFF_FROM)/ltc_top/reports/6_final.arrivals_$$corner.txt build/handoff/ltc_top/ltc_top_clock_arrivals_$$corner.txt; \
	done
	@{ echo "Lyndhurst-LTC hand-off"; \
	   echo "commit   $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ', with uncommitted changes')"; \
	   echo "run      $(HANDOFF_RUN)"; \
	   echo "openroad $$(openroad -version 2>/dev/null | head -1)"; \
	   echo "yosys    $$(yosys -V 2>/dev/null | head -1)"; \
	   echo "klayout  $$($(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)' 2>/dev/null)"; \
	   echo; \
	   cd build/handoff && find . -type f ! -name 'MANIFEST.txt*' | sed 's|^\./||' | sort | xargs sha256sum; } \
	  > build/handoff/MANIFEST.txt.new
	@mv build/handoff/MANIFEST.txt.new build/handoff/MANIFEST.txt
	@cat build/handoff/MANIFEST.txt

# CI: the partition through global placement, failing on an unconstrained
# endpoint, an unmatched constraint, an illegal macro or an open supply.
ci-place: build/ltc_port/3_gpl.odb
	$(call run,ltc_port,build/ltc_port/logs/ci_place.log,$(call OPENROAD,ltc_port) flow/ci_place.tcl)

# Floorplan and scan targets of both placed levels
.PHONY: floorplan-check
floorplan-check: $(foreach level,$(LEVELS),build/$(level)/4_place.odb)
	@for level in $(LEVELS); do \
	  LEVEL=$$level CHECK_DB=build/$$level/4_place.odb openroad -no_init -no_splash -exit \
	    checks/floorplan_check.tcl > build/$$level/reports/floorplan_check.txt 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|floorplan)' build/$$level/reports/floorplan_check.txt; \
	  [ $$status -eq 0 ] || exit 1; \
	done

include mk/ci.mk
include mk/checks.mk
