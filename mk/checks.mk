# ============================================================================
# CHECKS
# The project's own simulations beside sign-off: scan shift through every
# stitched chain, and no unknown control output after reset. Reports go to
# build/checks, work files to build/dft_work.
# ============================================================================

.PHONY: checks scan-shift scan-shift-mutant reset-xprop wstrb-drivers
checks: scan-shift scan-shift-mutant reset-xprop wstrb-drivers

# CELL MODELS
# The kit ships Verilog for RVT only. The L and SL copies differ in their
# module names. In every copy, R included, a register's or latch's output
# takes 50 ps: the models have no delays, so a register that sits behind
# more clock buffers than the one before it in a chain took that one's new
# value in the same time step, and the routed top's chains read 1 to 12
# registers short. Clock gates keep their zero delay.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v) $(wildcard $(KIT_VERILOG)/empty.v)
STORAGE_OUTPUT_DELAY := 0.05

build/dft_work/cells.f: $(KIT_MODELS) mk/checks.mk
	@test -n "$(FLOW_HOME)" -a -f "$(KIT_VERILOG)/empty.v" || { echo "cell models: no kit Verilog under '$(KIT_VERILOG)'"; exit 1; }
	@mkdir -p build/dft_work/cells
	@rm -f $@.new
	@for file in $(KIT_MODELS); do \
	  for vt in R L SL; do \
	    copy=build/dft_work/cells/$$(basename $$file .v)_$$vt.v; \
	    sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' \
	      -e 's/^\(\s*\)buf (\(QN*\), \(int_fwire_IQN*\));/\1buf #$(STORAGE_OUTPUT_DELAY) (\2, \3);/' $$file > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@test $$(cat build/dft_work/cells/*_SEQ_*_R.v | grep -c 'buf #$(STORAGE_OUTPUT_DELAY) (Q') -ge 23 || \
	  { echo "cell models: the storage cells' output buffers were not found"; exit 1; }
	@mv $@.new $@

# SCAN SHIFT
# Chains exist only in the databases, so each level's netlist is written
# from the stage that SCAN_STAGE names first, the final one unless told. The top's run takes the partition's own netlist
# for every u_port instance, so a partition chain is shifted through the top.
# The same session lists the level's crossings in mode func, whose endpoints
# and synchronizer first stages the simulation holds at X while the chains
# shift; the partition comes first, because the top's run reads its list.
# The checks read the flow's results as they stand and never start the flow.
SCAN_STAGE ?= 6_final
scan-shift: build/dft_work/cells.f
	@status=0; \
	for level in $(LEVELS); do \
	  netlist=build/dft_work/$${level}_scan.v; \
	  rm -f $$netlist build/dft_work/$${level}_crossings.txt; \
	  LEVEL=$$level BLOCK_VIEWS=handoff CHECK_DB=build/$$level/$(SCAN_STAGE).odb CHECK_NETLIST=$$netlist \
	    CHECK_CROSSINGS=build/dft_work/$${level}_crossings.txt \
	    openroad -no_init -no_splash -threads 1 -exit checks/scan_shift.tcl > build/dft_work/$${level}_scan.log 2>&1; \
	  SCAN_STAGE=$(SCAN_STAGE) python3 checks/scan_shift.py $$level || status=1; \
	done; \
	exit $$status

# The check's own test, on the partition: the head of its first chain moves
# onto the other clock port, and the X at that crossing must break the chain.
scan-shift-mutant: build/dft_work/cells.f
	@netlist=build/dft_work/ltc_port_mutant_scan.v; \
	rm -f $$netlist build/dft_work/ltc_port_mutant_crossings.txt; \
	LEVEL=ltc_port CHECK_MUTANT=clock CHECK_DB=build/ltc_port/$(SCAN_STAGE).odb CHECK_NETLIST=$$netlist \
	  CHECK_CROSSINGS=build/dft_work/ltc_port_mutant_crossings.txt \
	  openroad -no_init -no_splash -threads 1 -exit checks/scan_shift.tcl > build/dft_work/ltc_port_mutant_scan.log 2>&1; \
	SCAN_STAGE=$(SCAN_STAGE) python3 checks/scan_shift.py ltc_port mutant

# WRITE STROBES
# Each axi_wstrb bit is driven by its own slice's strobe register in the
# top's database that WSTRB_STAGE names (the final one unless told); the
# same check expecting the next slice must fail.
WSTRB_STAGE ?= 6_final
wstrb-drivers:
	@mkdir -p build/checks
	@CHECK_DB=build/ltc_top/$(WSTRB_STAGE).odb openroad -no_init -no_splash -threads 1 -exit \
	  checks/wstrb_drivers.tcl > build/checks/wstrb_drivers.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' build/checks/wstrb_drivers.log | tail -1; \
	CHECK_DB=build/ltc_top/$(WSTRB_STAGE).odb CHECK_SLICE_OFFSET=1 openroad -no_init -no_splash -threads 1 -exit \
	  checks/wstrb_drivers.tcl > build/checks/wstrb_drivers_mutant.log 2>&1 && \
	  { echo "FAIL  wstrb-drivers: the check passed on the next slice's registers"; exit 1; }; \
	grep -q '^FAIL  wstrb-drivers' build/checks/wstrb_drivers_mutant.log || \
	  { echo "FAIL  wstrb-drivers: its own test did not run"; exit 1; }; \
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

# ============================================================================
# TARGET CHECKS
# Targets of the requirements that signoff does not measure: flat timing
# across both levels, the clock trees measured flat, partition utilization
# and channels, the SLVT share and the lookup round trip. Each reads the
# databases and views that the variables below name, so that a trial can
# point it at a copy, and none starts the flow. A path may hold CORNER, and a
# parasitics variable "none" leaves that level's wires ideal.
# ============================================================================

PORT_FINAL_DB ?= build/ltc_port/6_final.odb
TOP_FINAL_DB ?= build/ltc_top/6_final.odb
FLAT_LEVEL ?= ltc_top
FLAT_TOP_NETLIST ?= build/ltc_top/handoff/ltc_top.v
FLAT_TOP_SPEF ?= build/ltc_top/handoff/ltc_top_CORNER.spef
FLAT_PORT_NETLIST ?= build/ltc_port/handoff/ltc_port.v
FLAT_PORT_SPEF ?= build/ltc_port/handoff/ltc_port_CORNER.spef
CLOCK_ARRIVALS ?= build/checks/flat_timing_func_SS.arrivals.txt
LOOKUP_RTL ?= rtl
CHECK_THREADS ?= 2
# Flat sessions side by side; each holds about 6 GB at the top
FLAT_JOBS ?= 2

.PHONY: target-checks flat-timing clock-tree partition-utilization slvt-share lookup-round-trip
target-checks: flat-timing clock-tree partition-utilization slvt-share lookup-round-trip

# Both modes at SS and FF, one sta session each, about 420,000 cells at the
# top and 15 minutes a session
flat-timing:
	@FLAT_LEVEL=$(FLAT_LEVEL) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF) FLAT_THREADS=$(CHECK_THREADS) \
	  FLAT_JOBS=$(FLAT_JOBS) \
	  python3 checks/flat_timing.py

# Reads the arrivals that flat-timing writes in mode func at SS, so it runs
# after that target.
clock-tree:
	@CLOCK_LEVEL=$(FLAT_LEVEL) CLOCK_ARRIVALS=$(CLOCK_ARRIVALS) python3 checks/clock_tree.py

partition-utilization:
	@mkdir -p build/checks
	@PORT_DB=$(PORT_FINAL_DB) TOP_DB=$(TOP_FINAL_DB) openroad -no_init -no_splash -threads 1 -exit \
	  checks/partition_utilization.tcl > build/checks/partition_utilization.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL)  ' build/checks/partition_utilization.log || echo "FAIL  partition-utilization: no verdict, see build/checks/partition_utilization.log"; \
	[ $$status -eq 0 ] && grep -q '^PASS  ' build/checks/partition_utilization.log

slvt-share:
	@mkdir -p build/checks
	@PORT_DB=$(PORT_FINAL_DB) TOP_DB=$(TOP_FINAL_DB) openroad -no_init -no_splash -threads 1 -exit \
	  checks/slvt_share.tcl > build/checks/slvt_share.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL)  ' build/checks/slvt_share.log || echo "FAIL  slvt-share: no verdict, see build/checks/slvt_share.log"; \
	[ $$status -eq 0 ] && grep -q '^PASS  ' build/checks/slvt_share.log

lookup-round-trip:
	@LOOKUP_RTL=$(LOOKUP_RTL) LOOKUP_THREADS=$(CHECK_THREADS) python3 checks/lookup_round_trip.py

# A global route without congestion rounds of one stage's database, with its
# overflow mapped in 25 um tiles, to judge a floorplan or placement
PROBE_LEVEL ?= ltc_top
PROBE_STAGE ?= 4_place
.PHONY: route-probe
route-probe:
	@mkdir -p build/$(PROBE_LEVEL)/reports build/$(PROBE_LEVEL)/logs
	@PROBE_STAGE=$(PROBE_STAGE) LEVEL=$(PROBE_LEVEL) openroad -no_init -no_splash -threads 1 -exit \
	  flow/route_probe.tcl > build/$(PROBE_LEVEL)/logs/$(PROBE_STAGE).probe.log 2>&1
	@grep -A11 'Final congestion report' build/$(PROBE_LEVEL)/logs/$(PROBE_STAGE).probe.log | tail -10
	@python3 checks/congestion_map.py build/$(PROBE_LEVEL)/reports/$(PROBE_STAGE).probe.rpt

# ============================================================================
# SIGN-OFF
# Both levels to GDS with their hand-off views, the sign-off command on each
# in every mode and corner, the trunk report on the routed top, then the own
# checks. Every step runs, so that one pass lists every miss.
# ============================================================================

.PHONY: signoff
signoff: ltc_port-handoff ltc_top-handoff
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) ltc_top-trunk TRUNK_STAGE=6_final || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) target-checks || status=1; \
	exit $$status
