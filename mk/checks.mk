BUILD_DIR ?= build
PYTHON ?= python3
CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_CASES := tests/cases/checks
export FLOW_LIBRARY_CACHE ?= $(BUILD_DIR)/asap7_lib

# databases and parasitics checked; until the routed databases exist they point at the latest placed stage,
# and a SPEF path may hold CORNER, which each session replaces with SS or FF
CHECK_PART_DB ?= $(BUILD_DIR)/opu_part/7_detail_place.odb
CHECK_CLUSTER_DB ?= $(BUILD_DIR)/opu_cluster/7_detail_place.odb
CHECK_PART_SPEF ?= none
CHECK_CLUSTER_SPEF ?= none
CHECK_PART_NETLIST ?= $(CHECKS_DIR)/netlists/opu_part.v
CHECK_CLUSTER_NETLIST ?= $(CHECKS_DIR)/netlists/opu_cluster.v

# the partition's timing model, as the top's flow and sign-off read it; %s is slow or fast
CHECK_PART_LIB ?= $(BUILD_DIR)/opu_part/$(if $(filter %/7_detail_place.odb,$(CHECK_PART_DB)),early,abstract)/opu_part_%s.lib

# a placed database has no clock tree yet
CHECK_CLOCKS ?= $(if $(filter none,$(CHECK_CLUSTER_SPEF)),ideal,propagated)

CHECK_MODES := func shift capture bist
CHECK_CORNERS := SS FF
CHECK_STA := timeout 3600 sta -no_splash -threads 4 -exit

# skew limits of the requirements, in ps
PART_SKEW_LIMIT_PS := 80
CLUSTER_SKEW_LIMIT_PS := 100

# a bad case must fail its check (exit 1), not merely fail to run (exit 2)
expect_check_failure = status=0; $(1) || status=$$?; echo "bad case: exit $$status, expected 1"; test $$status -eq 1

.PHONY: checks checks-cases
checks: check-slvt check-reset-x check-scan-shift check-flat-timing check-clock-skew check-memory-test check-ir-pins \
  check-bist-mode-bound check-status-order
checks-cases: check-slvt-cases check-reset-x-cases check-scan-shift-cases check-flat-timing-cases check-clock-skew-cases \
  check-memory-test-cases check-ir-pins-cases check-bist-mode-bound-cases check-status-order-cases

$(CHECKS_DIR)/netlists/opu_part.v: $(CHECK_PART_DB)
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_NETLIST=$@ timeout 1800 openroad -no_init -no_splash -threads 4 -exit scripts/write_netlist.tcl > $@.log 2>&1

$(CHECKS_DIR)/netlists/opu_cluster.v: $(CHECK_CLUSTER_DB)
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_NETLIST=$@ timeout 1800 openroad -no_init -no_splash -threads 4 -exit scripts/write_netlist.tcl > $@.log 2>&1

# SLVT share
.PHONY: check-slvt check-slvt-opu_part check-slvt-opu_cluster check-slvt-cases
check-slvt: check-slvt-opu_part check-slvt-opu_cluster

check-slvt-opu_part:
	$(PYTHON) scripts/check_slvt.py $(CHECK_PART_DB)

check-slvt-opu_cluster:
	$(PYTHON) scripts/check_slvt.py $(CHECK_CLUSTER_DB)

check-slvt-cases:
	$(call expect_check_failure,$(PYTHON) scripts/check_slvt.py $(CHECK_CASES)/slvt/over_limit.v)

# four-state reset
.PHONY: check-reset-x check-reset-x-rtl check-reset-x-synth check-reset-x-final check-reset-x-cases
check-reset-x: check-reset-x-rtl check-reset-x-synth check-reset-x-final

check-reset-x-rtl:
	$(PYTHON) scripts/reset_x_check.py --level opu_part --rtl --build $(CHECKS_DIR)/reset_x/opu_part_rtl
	$(PYTHON) scripts/reset_x_check.py --level opu_cluster --rtl --elaborate --build $(CHECKS_DIR)/reset_x/opu_cluster_rtl

check-reset-x-synth:
	$(PYTHON) scripts/reset_x_check.py --level opu_part --netlist $(BUILD_DIR)/opu_part/1_synth.v \
	  --build $(CHECKS_DIR)/reset_x/opu_part_synth
	$(PYTHON) scripts/reset_x_check.py --level opu_cluster --netlist $(BUILD_DIR)/opu_cluster/1_synth.v \
	  --part-netlist $(BUILD_DIR)/opu_part/1_synth.v --build $(CHECKS_DIR)/reset_x/opu_cluster_synth

check-reset-x-final: $(CHECK_PART_NETLIST) $(CHECK_CLUSTER_NETLIST)
	$(PYTHON) scripts/reset_x_check.py --level opu_part --netlist $(CHECK_PART_NETLIST) \
	  --build $(CHECKS_DIR)/reset_x/opu_part_final
	$(PYTHON) scripts/reset_x_check.py --level opu_cluster --netlist $(CHECK_CLUSTER_NETLIST) \
	  --part-netlist $(CHECK_PART_NETLIST) --build $(CHECKS_DIR)/reset_x/opu_cluster_final

check-reset-x-cases:
	$(call expect_check_failure,$(PYTHON) scripts/reset_x_check.py --level opu_part --rtl \
	  --patch $(CHECK_CASES)/reset_x/egress_pending_without_reset.patch --build $(CHECKS_DIR)/reset_x/bad_reset)

# scan shift through every chain
.PHONY: check-scan-shift check-scan-shift-opu_part check-scan-shift-opu_cluster check-scan-shift-cases
check-scan-shift: check-scan-shift-opu_part check-scan-shift-opu_cluster

check-scan-shift-opu_part: $(CHECK_PART_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(CHECK_PART_NETLIST) --hold "rst_n=1'b1" --hold "bist_mode=1'b0" \
	  --build $(CHECKS_DIR)/scan_shift/opu_part

# the partitions' chains are simulated in their own run; here each partition is a shift register of its traced chains
check-scan-shift-opu_cluster: $(CHECK_PART_NETLIST) $(CHECK_CLUSTER_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(CHECK_CLUSTER_NETLIST) --segment opu_part=$(CHECK_PART_NETLIST) --segment-model \
	  --hold "rst_n=1'b1" --hold "trst_n=1'b0" --hold "tck=1'b0" --build $(CHECKS_DIR)/scan_shift/opu_cluster

check-scan-shift-cases:
	$(PYTHON) scripts/scan_shift.py $(CHECK_CASES)/scan/chains.v --build $(CHECKS_DIR)/scan_shift/chains
	$(PYTHON) scripts/scan_shift.py $(CHECK_CASES)/scan/chains_top.v --segment scan_pair=$(CHECK_CASES)/scan/chains.v \
	  --build $(CHECKS_DIR)/scan_shift/chains_top
	@mkdir -p $(CHECKS_DIR)/scan_shift
	for case in stuck_enable broken_chain; do \
	  patch -s -o - $(CHECK_CASES)/scan/chains.v $(CHECK_CASES)/scan/$$case.patch > $(CHECKS_DIR)/scan_shift/$$case.v || exit 2; \
	  $(call expect_check_failure,$(PYTHON) scripts/scan_shift.py $(CHECKS_DIR)/scan_shift/$$case.v \
	    --build $(CHECKS_DIR)/scan_shift/$$case) || exit 1; \
	done

# flat timing across the hierarchy, one session for each mode and corner
.PHONY: check-flat-timing check-flat-timing-cases
check-flat-timing: $(CHECK_PART_NETLIST) $(CHECK_CLUSTER_NETLIST)
	@mkdir -p $(CHECKS_DIR)/flat_timing
	failed=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    log=$(CHECKS_DIR)/flat_timing/$${mode}_$$corner.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCKS=$(CHECK_CLOCKS) FLAT_SDC=constraints/opu_cluster.sdc \
	    FLAT_TOP=opu_cluster FLAT_TOP_NETLIST=$(CHECK_CLUSTER_NETLIST) FLAT_TOP_SPEF=$(subst CORNER,$$corner,$(CHECK_CLUSTER_SPEF)) \
	    FLAT_PART=opu_part FLAT_PART_NETLIST=$(CHECK_PART_NETLIST) FLAT_PART_SPEF=$(subst CORNER,$$corner,$(CHECK_PART_SPEF)) \
	    $(CHECK_STA) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep "^flat_timing:" $$log || { echo "flat_timing: no result in $$log"; failed=1; }; \
	  done; \
	done; \
	test $$failed -eq 0

# bad case: a partition whose chain of buffers makes the top miss setup; its parasitics are written by
# tests/spef_case.py
FLAT_CASE := $(CHECK_CASES)/flat_timing
FLAT_CASE_BUILD := $(CHECKS_DIR)/flat_timing/case

check-flat-timing-cases:
	@mkdir -p $(FLAT_CASE_BUILD)
	$(PYTHON) tests/spef_case.py --netlist $(FLAT_CASE)/slow_part.v --module slow_part \
	  --cap stored=6 --cap "delayed[0]=6" --cap "delayed[1]=6" --cap "delayed[2]=6" --out $(FLAT_CASE_BUILD)/slow_part.spef
	$(PYTHON) tests/spef_case.py --netlist $(FLAT_CASE)/slow_top.v --netlist $(FLAT_CASE)/slow_part.v --module slow_top \
	  --cap "part_out[0]=8" --cap "part_out[1]=8" --cap joined=2 --cap clk=4 --cap data_in=1 --cap data_out=1 \
	  --out $(FLAT_CASE_BUILD)/slow_top.spef
	$(call expect_check_failure,FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=$(FLAT_CASE)/slow_top.sdc \
	  FLAT_TOP=slow_top FLAT_TOP_NETLIST=$(FLAT_CASE)/slow_top.v FLAT_TOP_SPEF=$(FLAT_CASE_BUILD)/slow_top.spef \
	  FLAT_PART=slow_part FLAT_PART_NETLIST=$(FLAT_CASE)/slow_part.v \
	  FLAT_PART_SPEF=$(FLAT_CASE_BUILD)/slow_part.spef $(CHECK_STA) scripts/flat_timing.tcl)

# clock skew within the partition and across the cluster
.PHONY: check-clock-skew check-clock-skew-opu_part check-clock-skew-opu_cluster check-clock-skew-cases
check-clock-skew: check-clock-skew-opu_part check-clock-skew-opu_cluster

check-clock-skew-opu_part: $(CHECK_PART_NETLIST)
	@mkdir -p $(CHECKS_DIR)/clock_skew
	failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_DIR)/clock_skew/opu_part_$$corner.log; \
	  SKEW_CORNER=$$corner SKEW_LIMIT_PS=$(PART_SKEW_LIMIT_PS) SKEW_SDC=constraints/opu_part.sdc \
	  SKEW_TOP=opu_part SKEW_TOP_NETLIST=$(CHECK_PART_NETLIST) SKEW_TOP_SPEF=$(subst CORNER,$$corner,$(CHECK_PART_SPEF)) \
	  $(CHECK_STA) scripts/clock_skew.tcl > $$log 2>&1 || failed=1; \
	  grep "^clock_skew:" $$log || { echo "clock_skew: no result in $$log"; failed=1; }; \
	done; \
	test $$failed -eq 0

check-clock-skew-opu_cluster: $(CHECK_PART_NETLIST) $(CHECK_CLUSTER_NETLIST)
	@mkdir -p $(CHECKS_DIR)/clock_skew
	failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_DIR)/clock_skew/opu_cluster_$$corner.log; \
	  SKEW_CORNER=$$corner SKEW_LIMIT_PS=$(CLUSTER_SKEW_LIMIT_PS) SKEW_SDC=constraints/opu_cluster.sdc \
	  SKEW_TOP=opu_cluster SKEW_TOP_NETLIST=$(CHECK_CLUSTER_NETLIST) SKEW_TOP_SPEF=$(subst CORNER,$$corner,$(CHECK_CLUSTER_SPEF)) \
	  SKEW_PART=opu_part SKEW_PART_NETLIST=$(CHECK_PART_NETLIST) SKEW_PART_SPEF=$(subst CORNER,$$corner,$(CHECK_PART_SPEF)) \
	  $(CHECK_STA) scripts/clock_skew.tcl > $$log 2>&1 || failed=1; \
	  grep "^clock_skew:" $$log || { echo "clock_skew: no result in $$log"; failed=1; }; \
	done; \
	test $$failed -eq 0

# a late branch of flip-flops, and balanced flip-flops with a memory clocked ahead of them
check-clock-skew-cases:
	$(call expect_check_failure,SKEW_CORNER=SS SKEW_LIMIT_PS=$(PART_SKEW_LIMIT_PS) SKEW_SDC=$(CHECK_CASES)/skew/late_branch.sdc \
	  SKEW_TOP=late_branch SKEW_TOP_NETLIST=$(CHECK_CASES)/skew/late_branch.v $(CHECK_STA) scripts/clock_skew.tcl)
	$(call expect_check_failure,SKEW_CORNER=SS SKEW_LIMIT_PS=$(PART_SKEW_LIMIT_PS) SKEW_SDC=$(CHECK_CASES)/skew/early_memory.sdc \
	  SKEW_TOP=early_memory SKEW_TOP_NETLIST=$(CHECK_CASES)/skew/early_memory.v $(CHECK_STA) scripts/clock_skew.tcl)

# memory test through the TAP on the netlists of both levels
.PHONY: check-memory-test check-memory-test-cases
check-memory-test: $(CHECK_PART_NETLIST) $(CHECK_CLUSTER_NETLIST)
	$(PYTHON) scripts/memory_test.py $(CHECK_CLUSTER_NETLIST) --partition opu_part=$(CHECK_PART_NETLIST) \
	  --build $(CHECKS_DIR)/memory_test/cluster

# bad case: bit 5 of word 17 in a state memory of partition 3 stuck at 1; the test must end done, with that
# partition's fail bit alone
MEMORY_CASE_BUILD := $(CHECKS_DIR)/memory_test/stuck_cell

check-memory-test-cases: $(CHECK_PART_NETLIST) $(CHECK_CLUSTER_NETLIST)
	$(call expect_check_failure,$(PYTHON) scripts/memory_test.py $(CHECK_CLUSTER_NETLIST) \
	  --partition opu_part=$(CHECK_PART_NETLIST) --stuck-cell u_part3.u_banks.g_ram.u_ram2.u_macro:17:5:1 \
	  --build $(MEMORY_CASE_BUILD))
	grep "BIST_STATUS 0000100001 .*: done, history pass, partition 0 pass, partition 1 pass, partition 2 pass, \
	partition 3 FAIL, partition 4 pass, partition 5 pass, partition 6 pass, partition 7 pass$$" \
	  $(MEMORY_CASE_BUILD)/memory_test.log

# static drop of the top to the partitions' supply pins, each partition drawing its current at the top's V6
# vias on its pins, with the sign-off run's instance powers and layer resistances and the partition's own
# sign-off power; it stands in for the sign-off analysis, which draws a hardened block's current at the
# middle of each pin shape
.PHONY: check-ir-pins check-ir-pins-cases
CHECK_SIGNOFF_RUN ?= $(BUILD_DIR)/signoff/opu_cluster
IR_LIMIT_PCT := $(shell sed -n 's/^ir_drop_pct = //p' signoff/opu_cluster.limits.toml)
ir_pins_command = IR_DB=$(CHECK_CLUSTER_DB) IR_POWER=$(CHECK_SIGNOFF_RUN)/power/instances.tsv \
  IR_BLOCK_W=$$(awk -F, '$$1 == "opu_part" && $$2 == "power_mw" { print $$3 / 1000 }' runs/signoff.csv) \
  IR_BLOCK_MASTER=opu_part IR_MACRO_W="fakeram7_64x256 0.003" IR_OHMS=$(CHECK_SIGNOFF_RUN)/ir/VDD.tcl \
  IR_SOURCE_SIZE=0.5 IR_SUPPLY=0.7 IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
  timeout 7200 openroad -no_init -no_splash -threads 1 -exit scripts/ir_pins.tcl

check-ir-pins:
	@mkdir -p $(CHECKS_DIR)/ir_pins
	IR_SOURCES=signoff/opu_cluster.sources.toml IR_OUT=$(CHECKS_DIR)/ir_pins/vias \
	  $(ir_pins_command) > $(CHECKS_DIR)/ir_pins/vias.log 2>&1; status=$$?; grep "^ir_pins:" $(CHECKS_DIR)/ir_pins/vias.log; exit $$status

# bad case: the same top fed only by the bumps of its western half
check-ir-pins-cases:
	@mkdir -p $(CHECKS_DIR)/ir_pins
	awk -F', *' '!/^ *\["M9"/ || $$2 + 0 < 400' signoff/opu_cluster.sources.toml > $(CHECKS_DIR)/ir_pins/west.sources.toml
	$(call expect_check_failure,IR_SOURCES=$(CHECKS_DIR)/ir_pins/west.sources.toml IR_OUT=$(CHECKS_DIR)/ir_pins/west \
	  $(ir_pins_command) > $(CHECKS_DIR)/ir_pins/west.log 2>&1)
	grep "^ir_pins:" $(CHECKS_DIR)/ir_pins/west.log

# bist_mode's bound of two core periods in the memory test mode: from the partition's port, and from the
# top's mode register through each partition pin, on the partition's timing model and flat
.PHONY: check-bist-mode-bound check-bist-mode-bound-cases
bound_part = BOUND_CORNER=SS BOUND_CLOCKS=$(CHECK_CLOCKS) BOUND_SDC=constraints/opu_part.sdc BOUND_TOP=opu_part \
  BOUND_TOP_NETLIST=$(CHECK_PART_NETLIST) BOUND_TOP_SPEF=$(subst CORNER,SS,$(CHECK_PART_SPEF))
bound_cluster = BOUND_CORNER=SS BOUND_CLOCKS=$(CHECK_CLOCKS) BOUND_SDC=constraints/opu_cluster.sdc BOUND_TOP=opu_cluster \
  BOUND_TOP_NETLIST=$(CHECK_CLUSTER_NETLIST) BOUND_TOP_SPEF=$(subst CORNER,SS,$(CHECK_CLUSTER_SPEF))
bound_model = BOUND_PART_LIB=$(CHECK_PART_LIB)
bound_flat = BOUND_PART=opu_part BOUND_PART_NETLIST=$(CHECK_PART_NETLIST) BOUND_PART_SPEF=$(subst CORNER,SS,$(CHECK_PART_SPEF))

# $(1) settings, $(2) log name
bound_session = log=$(CHECKS_DIR)/bist_mode_bound/$(2).log; \
  $(1) $(CHECK_STA) scripts/bist_mode_bound.tcl > $$log 2>&1 || failed=1; \
  grep "^bist_mode_bound:" $$log || { echo "bist_mode_bound: no result in $$log"; failed=1; }

check-bist-mode-bound: $(CHECK_PART_NETLIST) $(CHECK_CLUSTER_NETLIST)
	@mkdir -p $(CHECKS_DIR)/bist_mode_bound
	failed=0; \
	$(call bound_session,$(bound_part),opu_part); \
	$(call bound_session,$(bound_cluster) $(bound_model),opu_cluster_model); \
	$(call bound_session,$(bound_cluster) $(bound_flat),opu_cluster_flat); \
	test $$failed -eq 0

# bad cases: the partition's old false path from its port, and the top's old case analysis on the mode register
BOUND_CASES := $(CHECK_CASES)/bist_mode_bound

check-bist-mode-bound-cases: $(CHECK_PART_NETLIST) $(CHECK_CLUSTER_NETLIST)
	@mkdir -p $(CHECKS_DIR)/bist_mode_bound
	$(call expect_check_failure,$(bound_part) BOUND_EXTRA_SDC=$(BOUND_CASES)/part_false_path.sdc \
	  $(CHECK_STA) scripts/bist_mode_bound.tcl > $(CHECKS_DIR)/bist_mode_bound/part_false_path.log 2>&1)
	grep "^bist_mode_bound:" $(CHECKS_DIR)/bist_mode_bound/part_false_path.log
	$(call expect_check_failure,$(bound_cluster) $(bound_model) BOUND_EXTRA_SDC=$(BOUND_CASES)/cluster_case_analysis.sdc \
	  $(CHECK_STA) scripts/bist_mode_bound.tcl > $(CHECKS_DIR)/bist_mode_bound/cluster_case_analysis.log 2>&1)
	grep "^bist_mode_bound:" $(CHECKS_DIR)/bist_mode_bound/cluster_case_analysis.log

# order of the memory test status in tck: each fail bit final at its synchronizer before done can change
.PHONY: check-status-order check-status-order-cases
status_order = ORDER_CLOCKS=$(CHECK_CLOCKS) ORDER_SDC=constraints/opu_cluster.sdc ORDER_TOP=opu_cluster \
  ORDER_TOP_NETLIST=$(CHECK_CLUSTER_NETLIST) ORDER_PART_LIB=$(CHECK_PART_LIB)

check-status-order: $(CHECK_CLUSTER_NETLIST)
	@mkdir -p $(CHECKS_DIR)/status_order
	failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_DIR)/status_order/$$corner.log; \
	  ORDER_CORNER=$$corner ORDER_TOP_SPEF=$(subst CORNER,$$corner,$(CHECK_CLUSTER_SPEF)) $(status_order) \
	    $(CHECK_STA) scripts/status_order.tcl > $$log 2>&1 || failed=1; \
	  grep "^status_order:" $$log || { echo "status_order: no result in $$log"; failed=1; }; \
	done; \
	test $$failed -eq 0

# bad case: the fail bits back on the one-period bound of the crossing
check-status-order-cases: $(CHECK_CLUSTER_NETLIST)
	@mkdir -p $(CHECKS_DIR)/status_order
	$(call expect_check_failure,ORDER_CORNER=SS ORDER_TOP_SPEF=$(subst CORNER,SS,$(CHECK_CLUSTER_SPEF)) $(status_order) \
	  ORDER_EXTRA_SDC=$(CHECK_CASES)/status_order/fail_bits_one_period.sdc \
	  $(CHECK_STA) scripts/status_order.tcl > $(CHECKS_DIR)/status_order/one_period.log 2>&1)
	grep "^status_order:" $(CHECKS_DIR)/status_order/one_period.log
