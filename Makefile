.DEFAULT_GOAL := place
.PHONY: FORCE

# ============================================================================
# FLOW
# Synthesis to placement for both levels. The partition comes first, because
# the top reads its abstract and timing views. Each stage reruns when its
# checkpoint input is newer or when the hash of its scripts, settings and
# constraints changes.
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
SECTIONS_vt := DESIGN PLACEMENT REPAIR
SECTIONS_shift := DESIGN PLACEMENT REPAIR
SECTIONS_grt := DESIGN PLACEMENT REPAIR ROUTING
SECTIONS_route := DESIGN ROUTING
SECTIONS_antenna := DESIGN ROUTING
SECTIONS_fill := DESIGN FINISH
SECTIONS_final := DESIGN FINISH
SECTIONS_eco := DESIGN PLACEMENT REPAIR ROUTING ECO FINISH

# $(call stamp,LEVEL,STAGE,FILES): hash of the files and of the stage's
# settings sections, rewritten only when it changes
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
build/$(1)/stamps/synth: FORCE
	$$(call stamp,$(1),synth,flow/synth.tcl flow/platform.tcl flow/clock_mux_map.v flow/abc_speed.abc $$(RTL_FILES_$(1)) $$(SYNTH_NEEDS_$(1)))
build/$(1)/stamps/floorplan: FORCE
	$$(call stamp,$(1),floorplan,$$(FLOW_COMMON) flow/scan.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl $$(wildcard flow/$(1)/clock_cells.tcl) constraints/$(1)_func.sdc)
build/$(1)/stamps/pdn: FORCE
	$$(call stamp,$(1),pdn,$$(FLOW_COMMON) flow/$(1)/pdn.tcl $$(wildcard flow/$(1)/bumps.tcl) constraints/$(1)_func.sdc)
build/$(1)/stamps/gpl: FORCE
	$$(call stamp,$(1),gpl,$$(FLOW_COMMON) flow/scan.tcl flow/global_place.tcl flow/$(1)/pins.tcl $$(wildcard flow/$(1)/held_cells.tcl) constraints/$(1)_func.sdc)
build/$(1)/stamps/place: FORCE
	$$(call stamp,$(1),place,$$(FLOW_COMMON) flow/place.tcl constraints/$(1)_func.sdc)
build/$(1)/stamps/views: FORCE
	$$(call stamp,$(1),views,$$(FLOW_COMMON) flow/views.tcl constraints/$(1)_func.sdc)

build/$(1)/1_synth.v: build/$(1)/stamps/synth $$(SYNTH_NEEDS_$(1))
	$$(call run,$(1),build/$(1)/logs/1_synth.log,LEVEL=$(1) RTL_FILES="$$(RTL_FILES_$(1))" FIFO_DEPTH="$$(FIFO_DEPTH)" yosys -c flow/synth.tcl)
build/$(1)/2_floorplan.odb: build/$(1)/1_synth.v build/$(1)/stamps/floorplan $$(VIEWS_NEEDS_$(1))
	$$(call run,$(1),build/$(1)/logs/2_floorplan.log,$$(call OPENROAD,$(1)) flow/$(1)/floorplan.tcl)
build/$(1)/3_pdn.odb: build/$(1)/2_floorplan.odb build/$(1)/stamps/pdn
	$$(call run,$(1),build/$(1)/logs/3_pdn.log,$$(call OPENROAD,$(1)) flow/$(1)/pdn.tcl)
build/$(1)/3_gpl.odb: build/$(1)/3_pdn.odb build/$(1)/stamps/gpl
	$$(call run,$(1),build/$(1)/logs/3_gpl.log,$$(call OPENROAD,$(1)) flow/global_place.tcl)
build/$(1)/4_place.odb: build/$(1)/3_gpl.odb build/$(1)/stamps/place
	$$(call run,$(1),build/$(1)/logs/4_place.log,$$(call OPENROAD,$(1)) flow/place.tcl)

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

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Early views from placement, so that CI and the top can start before the
# partition is routed
build/ltc_port/ltc_port_%.lib: build/ltc_port/4_place.odb build/ltc_port/stamps/views
	$(call run,ltc_port,build/ltc_port/logs/5_views_$*.log,VIEW_CORNER=$* VIEW_SOURCE=4_place $(call OPENROAD,ltc_port) flow/views.tcl)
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
BACKEND_COMMON_$(1) := $$(FLOW_COMMON) flow/report.tcl constraints/$(1)_func.sdc

build/$(1)/stamps/cts: FORCE
	$$(call stamp,$(1),cts,$$(BACKEND_COMMON_$(1)) flow/$(1)/cts.tcl)
build/$(1)/stamps/repair: FORCE
	$$(call stamp,$(1),repair,$$(BACKEND_COMMON_$(1)) flow/repair.tcl)
build/$(1)/stamps/shift: FORCE
	$$(call stamp,$(1),shift,$$(BACKEND_COMMON_$(1)) flow/shift_hold.tcl constraints/$(1)_shift.sdc)
build/$(1)/stamps/grt: FORCE
	$$(call stamp,$(1),grt,$$(BACKEND_COMMON_$(1)) flow/global_route.tcl)
build/$(1)/stamps/route: FORCE
	$$(call stamp,$(1),route,$$(BACKEND_COMMON_$(1)) flow/detail_route.tcl)
build/$(1)/stamps/antenna: FORCE
	$$(call stamp,$(1),antenna,$$(BACKEND_COMMON_$(1)) flow/antenna.tcl)
build/$(1)/stamps/fill: FORCE
	$$(call stamp,$(1),fill,$$(BACKEND_COMMON_$(1)) flow/fill.tcl)
build/$(1)/stamps/final: FORCE
	$$(call stamp,$(1),final,$$(BACKEND_COMMON_$(1)) flow/final.tcl)

build/$(1)/5_cts.odb: build/$(1)/4_place.odb build/$(1)/stamps/cts $$(BACKEND_NEEDS_$(1))
	$$(call run,$(1),build/$(1)/logs/5_cts.log,$$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/$(1)/cts.tcl)
build/$(1)/5_repair.odb: build/$(1)/5_cts.odb build/$(1)/stamps/repair
	$$(call run,$(1),build/$(1)/logs/5_repair.log,$$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/repair.tcl)
ifeq ($(1),ltc_top)
# The top's failing paths take SLVT cells after repair (flow/ltc_top/vt_swap.tcl).
build/$(1)/stamps/vt: FORCE
	$$(call stamp,$(1),vt,$$(BACKEND_COMMON_$(1)) flow/$(1)/vt_swap.tcl)
build/$(1)/5_vt.odb: build/$(1)/5_repair.odb build/$(1)/stamps/vt
	$$(call run,$(1),build/$(1)/logs/5_vt.log,$$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/$(1)/vt_swap.tcl)
build/$(1)/5_shift.odb: build/$(1)/5_vt.odb build/$(1)/stamps/shift
	$$(call run,$(1),build/$(1)/logs/5_shift_SS.log,SHIFT_CORNER=SS SHIFT_SOURCE=5_vt SHIFT_STAGE=5_shift_SS $$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/shift_hold.tcl)
	$$(call run,$(1),build/$(1)/logs/5_shift.log,SHIFT_CORNER=FF SHIFT_SOURCE=5_shift_SS SHIFT_STAGE=5_shift $$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/shift_hold.tcl)
else
build/$(1)/5_shift.odb: build/$(1)/5_repair.odb build/$(1)/stamps/shift
	$$(call run,$(1),build/$(1)/logs/5_shift.log,$$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/shift_hold.tcl)
endif
build/$(1)/6_grt.odb: build/$(1)/5_shift.odb build/$(1)/stamps/grt
	$$(call run,$(1),build/$(1)/logs/6_grt.log,$$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/global_route.tcl)
build/$(1)/7_route.odb: build/$(1)/6_grt.odb build/$(1)/stamps/route
	$$(call run,$(1),build/$(1)/logs/7_route.log,$$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/detail_route.tcl)
build/$(1)/8_antenna.odb: build/$(1)/7_route.odb build/$(1)/stamps/antenna
	$$(call run,$(1),build/$(1)/logs/8_antenna.log,$$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/antenna.tcl)
build/$(1)/9_fill.odb: build/$(1)/8_antenna.odb build/$(1)/stamps/fill
	$$(call run,$(1),build/$(1)/logs/9_fill.log,$$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/fill.tcl)

# The final database and GDS keep the names that both sign-off
# configurations read. The final stage also writes the DEF, and the netlist
# and each corner's SPEF into the hand-off folder.
build/$(1)/6_final.odb: build/$(1)/$$(FINAL_SOURCE_$(1)).odb build/$(1)/stamps/final
	$$(call run,$(1),build/$(1)/logs/6_final.log,FINAL_SOURCE=$$(FINAL_SOURCE_$(1)) $$(BACKEND_ENV_$(1)) $$(call OPENROAD,$(1)) flow/final.tcl)
build/$(1)/6_final.gds: build/$(1)/6_final.odb flow/stream.py $$(STREAM_BLOCKS_$(1))
	$$(call run,$(1),build/$(1)/logs/6_gds.log,$$(STREAM_ENV_$(1)) $$(PYTHON_EXE) flow/stream.py build/$(1)/6_final.def $$@ $(1) $$(STREAM_LEFS_$(1)) $$(STREAM_BLOCKS_$(1)))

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
# and no layout, so their cells stay empty.
STREAM_LEFS_ltc_top = $(abspath $(PORT)/ltc_port.lef) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
STREAM_BLOCKS_ltc_top = $(PORT)/6_final.gds
STREAM_ENV_ltc_top = GDS_ALLOW_EMPTY='fakeregfile_.*'

# The final stage reads the fill stage's database. The top's ECO below is
# not yet in the chain: its first detailed route had not converged when this
# was written (run top-eco-1), so the top's final stage still reads 9_fill.
FINAL_SOURCE_ltc_port := 9_fill
FINAL_SOURCE_ltc_top := 9_fill

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# ECO on the routed top (flow/ltc_top/eco.tcl), from the antenna stage's
# database and the routed extraction: port buffers, the held scan inputs,
# slow clock pin edges and hold in mode func at every corner; hold in mode
# shift one corner a session; then the detailed route of the touched nets,
# antenna repair and fill.
build/ltc_top/stamps/eco: FORCE
	$(call stamp,ltc_top,eco,$(BACKEND_COMMON_ltc_top) flow/ltc_top/eco.tcl constraints/ltc_top_shift.sdc)
$(TOP)/9_eco.odb: $(TOP)/8_antenna.odb $(TOP)/stamps/eco
	$(call run,ltc_top,$(TOP)/logs/9_eco_func.log,ECO_STEP=func ECO_CORNERS="SS TT FF" ECO_SOURCE=8_antenna ECO_STAGE=9_eco_func $(BACKEND_ENV_ltc_top) $(call OPENROAD,ltc_top) flow/ltc_top/eco.tcl)
	$(call run,ltc_top,$(TOP)/logs/9_eco_shift_SS.log,ECO_STEP=shift ECO_CORNERS=SS ECO_SOURCE=9_eco_func ECO_STAGE=9_eco_shift_SS $(BACKEND_ENV_ltc_top) $(call OPENROAD,ltc_top) flow/ltc_top/eco.tcl)
	$(call run,ltc_top,$(TOP)/logs/9_eco_shift_FF.log,ECO_STEP=shift ECO_CORNERS=FF ECO_SOURCE=9_eco_shift_SS ECO_STAGE=9_eco_edit $(BACKEND_ENV_ltc_top) $(call OPENROAD,ltc_top) flow/ltc_top/eco.tcl)
	$(call run,ltc_top,$(TOP)/logs/9_eco_route.log,ECO_STEP=route ECO_SOURCE=9_eco_edit ECO_STAGE=9_eco $(BACKEND_ENV_ltc_top) $(call OPENROAD,ltc_top) flow/ltc_top/eco.tcl)
.PHONY: ltc_top-eco
ltc_top-eco: $(TOP)/9_eco.odb

# The top's bump feed points into its sign-off configuration
.PHONY: ltc_top-bump-sources
ltc_top-bump-sources: $(TOP)/3_pdn.odb
	python3 flow/bump_sources.py $(TOP)/reports/3_pdn.bumps.toml signoff/ltc_top.toml

# Hand-off views of the routed partition, one corner or mode a session
HANDOFF := $(PORT)/handoff
$(HANDOFF)/ltc_port_%.lib: $(PORT)/6_final.odb $(PORT)/stamps/views
	$(call run,ltc_port,$(PORT)/logs/handoff_$*.log,VIEW_CORNER=$* VIEW_SOURCE=6_final $(call OPENROAD,ltc_port) flow/views.tcl)
$(HANDOFF)/ltc_port.lef: $(HANDOFF)/ltc_port_SS.lib
$(HANDOFF)/ltc_port_%.sdc: $(PORT)/6_final.odb constraints/ltc_port_%.sdc flow/write_sdc.tcl
	$(call run,ltc_port,$(PORT)/logs/handoff_$*.log,SDC_MODE=$* $(call OPENROAD,ltc_port) flow/write_sdc.tcl)

.PHONY: ltc_port-handoff ltc_port-picture ltc_top-handoff ltc_top-trunk
ltc_port-handoff: $(PORT)/6_final.gds $(HANDOFF)/ltc_port.lef \
  $(foreach corner,SS TT FF,$(HANDOFF)/ltc_port_$(corner).lib) \
  $(foreach mode,func shift,$(HANDOFF)/ltc_port_$(mode).sdc)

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

# The top hands off its GDS, abstract, timing views one corner a session,
# netlist, SPEF and both modes' constraints.
$(TOP)/handoff/ltc_top_%.sdc: $(TOP)/6_final.odb constraints/ltc_top_%.sdc flow/write_sdc.tcl
	$(call run,ltc_top,$(TOP)/logs/handoff_$*.log,SDC_MODE=$* $(BACKEND_ENV_ltc_top) $(call OPENROAD,ltc_top) flow/write_sdc.tcl)
$(TOP)/handoff/ltc_top_%.lib: $(TOP)/6_final.odb $(TOP)/stamps/views
	$(call run,ltc_top,$(TOP)/logs/handoff_$*.log,VIEW_CORNER=$* VIEW_SOURCE=6_final $(BACKEND_ENV_ltc_top) $(call OPENROAD,ltc_top) flow/views.tcl)
$(TOP)/handoff/ltc_top.lef: $(TOP)/handoff/ltc_top_SS.lib
ltc_top-handoff: $(TOP)/6_final.gds $(TOP)/handoff/ltc_top.lef \
  $(foreach corner,SS TT FF,$(TOP)/handoff/ltc_top_$(corner).lib) \
  $(foreach mode,func shift,$(TOP)/handoff/ltc_top_$(mode).sdc)

# Trunk and enable report of the top at its latest clock stage
TRUNK_STAGE ?= 5_cts
ltc_top-trunk: $(TOP)/$(TRUNK_STAGE).odb
	$(call run,ltc_top,$(TOP)/logs/trunk_$(TRUNK_STAGE).log,TRUNK_STAGE=$(TRUNK_STAGE) $(call OPENROAD,ltc_top) flow/ltc_top/trunk_report.tcl)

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
