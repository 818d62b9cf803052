# the test command of the README, as run by continuous integration
SIGNOFF ?= signoff
CI_OUT := $(BUILD_DIR)/ci

.PHONY: test test-model test-flow-scripts test-cases test-function test-flow test-early test-floorplan cases generated-cases

test: test-model test-flow-scripts test-cases test-function test-bist-mode-lag test-flow test-early test-floorplan

test-model:
	$(PYTHON) -m pytest -q tests/model

# flow scripts that rewrite views, on small hand-written inputs
test-flow-scripts:
	$(PYTHON) -m pytest -q tests/flow

# bench stimulus and expected beats, written by the reference model
cases:
	$(PYTHON) tests/scenarios.py

# the history run's files are over 5 MB each, so they are written here before the benches run and not committed
GENERATED_CASES := history

generated-cases:
	$(PYTHON) tests/scenarios.py $(GENERATED_CASES) > /dev/null

# the committed cases must equal what the generator writes now into a scratch folder (checks/ and floorplan/
# hold hand-written inputs of other checks, and the generated runs are not committed)
CASES_SCRATCH := $(CI_OUT)/cases

test-cases:
	rm -rf $(CASES_SCRATCH)
	$(PYTHON) tests/scenarios.py --out $(CASES_SCRATCH) > /dev/null
	diff -r --exclude=checks --exclude=floorplan $(foreach run,$(GENERATED_CASES),--exclude=$(run)) $(CASES_SCRATCH) tests/cases > $(CI_OUT)/cases.diff || \
	  { head -c 2000 $(CI_OUT)/cases.diff; echo; echo "tests/cases is not what tests/scenarios.py writes (make cases writes it again)"; exit 1; }

# lock, design and bench of both levels, with mutants and coverage
test-function: generated-cases
	$(SIGNOFF) run signoff/opu_part.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/opu_part
	$(SIGNOFF) run signoff/opu_cluster.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/opu_cluster

# bist_mode two cycles late at every partition is past the two-cycle bound in the constraints, so the engines
# miss the start pulse and the fault bench must fail with the memory test never done; the sign-off runs of both
# levels hold it one cycle late, at the bound
LAG_BENCH := $(CI_OUT)/bist_mode_lag
LAG_BENCH_FILES := $(call design_files,opu_cluster) models/fakeram_256x64.sv models/fakeram7_64x256.sv tb/opu_fault_tb.sv

.PHONY: test-bist-mode-lag
test-bist-mode-lag:
	rm -rf $(LAG_BENCH)
	@mkdir -p $(LAG_BENCH)
	verilator --binary --timing -Wno-fatal -j 4 --top-module opu_fault_tb -Mdir $(LAG_BENCH)/obj -o opu_fault_tb \
	  $(LAG_BENCH_FILES) > $(LAG_BENCH)/build.log 2>&1 || { tail -20 $(LAG_BENCH)/build.log; exit 1; }
	$(LAG_BENCH)/obj/opu_fault_tb +test=memory_faults +bist_mode_lag=2 +period_ns=1.111 > $(LAG_BENCH)/run.log 2>&1 || true
	@grep -v "^- " $(LAG_BENCH)/run.log | tail -n 4
	grep -q "^bist_mode held back at 8 partitions" $(LAG_BENCH)/run.log
	grep -q "memory test not done after" $(LAG_BENCH)/run.log
	grep -q "^BENCH FAIL" $(LAG_BENCH)/run.log

# the partition through global placement; the stage fails on an unconstrained endpoint, an unmatched
# constraint, an illegal macro or an unconnected supply
test-flow: opu_part-global_place

# constraints and taps before routing: the placed partition and the synthesized top
test-early: opu_part-global_place opu_cluster-synth
	$(SIGNOFF) run signoff/opu_part.toml --early $(BUILD_DIR)/opu_part/6_global_place.odb --out $(CI_OUT)/opu_part.early
	$(SIGNOFF) run signoff/opu_cluster.toml --early $(BUILD_DIR)/opu_cluster/1_synth.v --out $(CI_OUT)/opu_cluster.early

test-floorplan: floorplan-check-cases floorplan-check-slice-cases

# the top's stream stage: one copy of each slice's control flops beside its partition passes, and the same
# four-partition case fails once synthesis has merged the copies into slice 0's
FLOORPLAN_CASES := tests/cases/floorplan
SLICE_CASE_ARGUMENTS := --settings $(FLOORPLAN_CASES)/top_settings.tcl --limits signoff/opu_cluster.limits.toml \
  $(CHECK_LEFS) --lef $(FLOORPLAN_CASES)/small_block.lef

.PHONY: floorplan-check-slice-cases
floorplan-check-slice-cases:
	@mkdir -p $(BUILD_DIR)/floorplan_cases
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_CASES)/slices.def $(SLICE_CASE_ARGUMENTS)
	status=0; $(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_CASES)/slices_merged.def $(SLICE_CASE_ARGUMENTS) \
	  > $(BUILD_DIR)/floorplan_cases/slices_merged.txt || status=$$?; cat $(BUILD_DIR)/floorplan_cases/slices_merged.txt; \
	  echo "merged copies: exit $$status, expected 1"; test $$status -eq 1 && grep -q "^FAIL slice copies" $(BUILD_DIR)/floorplan_cases/slices_merged.txt
