# ============================================================================
# CHECKS
# The project's own simulations beside sign-off: scan shift through every
# stitched chain, and no unknown control output after reset. Reports go to
# build/checks, work files to build/dft_work.
# ============================================================================

.PHONY: checks scan-shift reset-xprop
checks: scan-shift reset-xprop

# CELL MODELS
# The kit ships Verilog for RVT only. The L and SL copies differ in their
# module names alone.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v) $(wildcard $(KIT_VERILOG)/empty.v)

build/dft_work/cells.f: $(KIT_MODELS) mk/checks.mk
	@test -n "$(FLOW_HOME)" -a -f "$(KIT_VERILOG)/empty.v" || { echo "cell models: no kit Verilog under '$(KIT_VERILOG)'"; exit 1; }
	@mkdir -p build/dft_work/cells
	@rm -f $@.new
	@for file in $(KIT_MODELS); do \
	  echo $$file >> $@.new; \
	  for vt in L SL; do \
	    copy=build/dft_work/cells/$$(basename $$file .v)_$$vt.v; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$file > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@mv $@.new $@

# SCAN SHIFT
# Chains exist only in the placed databases, so each level's netlist is
# written from there first. The top's run takes the partition's own netlist
# for every u_port instance, so a partition chain is shifted through the top.
# The checks read the flow's results as they stand and never start the flow.
scan-shift: build/dft_work/cells.f
	@status=0; \
	for level in $(LEVELS); do \
	  netlist=build/dft_work/$${level}_scan.v; \
	  rm -f $$netlist; \
	  CHECK_DB=build/$$level/4_place.odb CHECK_NETLIST=$$netlist \
	    openroad -no_init -no_splash -exit checks/scan_shift.tcl > build/dft_work/$${level}_scan.log 2>&1; \
	  python3 checks/scan_shift.py $$level || status=1; \
	done; \
	exit $$status

# RESET AND X
# Four-state simulation of each level's synthesized netlist from an unknown
# start: every reset held for its minimum length, then idle.
reset-xprop: build/dft_work/cells.f
	@status=0; \
	for level in $(LEVELS); do \
	  python3 checks/reset_xprop.py $$level || status=1; \
	done; \
	exit $$status
