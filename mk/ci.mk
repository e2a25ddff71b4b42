# ============================================================================
# CI
# The steps that .ci/run calls one by one. Each signoff run gets its own
# output folder, because a run empties it first.
# ============================================================================

CI_STEPS := ci-lock ci-bench-top ci-bench-port ci-unit-merge ci-place ci-floorplan ci-early-port ci-early-top

.PHONY: ci ci-steps $(CI_STEPS)
ci-steps:
	@echo $(CI_STEPS)

ci: $(CI_STEPS)

ci-lock:
	signoff lock

# The bench replays the model cases that tests/cases/outcomes.txt lists, so every case
# file must have a row there.
ci-bench-top:
	@for case in tests/cases/model_*.txt; do \
	  grep -q "^$$(basename $$case .txt) " tests/cases/outcomes.txt || \
	    { echo "ci: $$case has no row in tests/cases/outcomes.txt"; exit 1; }; \
	done
	signoff run signoff/ltc_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci_ltc_top

ci-bench-port:
	signoff run signoff/ltc_port.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci_ltc_port

# The merge's unit bench: its envelope, overload and marker cases, which the
# top's bench reaches only through the spine. MERGE_RTL can name a changed
# copy for a trial.
MERGE_RTL ?= rtl/ltc_merge.sv
ci-unit-merge:
	@rm -rf build/unit/ltc_merge_tb
	@mkdir -p build/unit
	@verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module ltc_merge_tb \
	  -Mdir build/unit/ltc_merge_tb tests/unit/ltc_merge_tb.sv $(MERGE_RTL) > build/unit/ltc_merge_tb.build.log 2>&1 || \
	  { tail -20 build/unit/ltc_merge_tb.build.log; echo "ci: the merge bench did not build"; exit 1; }
	@build/unit/ltc_merge_tb/Vltc_merge_tb > build/unit/ltc_merge_tb.log 2>&1; \
	status=$$?; \
	grep -E '^(BENCH|FIGURE)|FAIL|ERROR' build/unit/ltc_merge_tb.log; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' build/unit/ltc_merge_tb.log && ! grep -q 'BENCH FAIL' build/unit/ltc_merge_tb.log

ci-floorplan: build/ltc_port/3_gpl.odb
	LEVEL=ltc_port CHECK_DB=build/ltc_port/3_gpl.odb openroad -no_init -no_splash -exit \
	  checks/floorplan_check.tcl > build/ltc_port/reports/ci_floorplan_check.txt 2>&1; \
	  status=$$?; cat build/ltc_port/reports/ci_floorplan_check.txt; exit $$status

ci-early-port: build/ltc_port/3_gpl.odb
	signoff run signoff/ltc_port.toml --early build/ltc_port/3_gpl.odb -j $(THREADS) --out build/signoff/ci_early_ltc_port

ci-early-top: build/ltc_top/1_synth.v $(PORT_VIEWS) $(SDC_NEEDS_ltc_top)
	signoff run signoff/ltc_top.toml --early build/ltc_top/1_synth.v -D partition_views=. -j $(THREADS) --out build/signoff/ci_early_ltc_top

# ============================================================================
# MODELS
# Murphi models of the replay rules; outside CI
# ============================================================================

.PHONY: model
model:
	$(MAKE) -C model
