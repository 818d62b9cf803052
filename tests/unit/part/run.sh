#!/bin/sh
# partition unit tests, LANES=2 may be set in the environment
root=$(cd "$(dirname "$0")/../../.." && pwd)
lanes=${LANES:-1}
build=$root/build/part/unit_lanes$lanes
mkdir -p "$build"
cd "$root" || exit 1
failures=0

check() {
  name=$1
  shift
  "$@" > "$build/$name.out" 2>&1
  grep -e ERROR -e FIGURE "$build/$name.out"
  if grep -q "^BENCH PASS" "$build/$name.out" && ! grep -q -e ERROR -e "BENCH FAIL" "$build/$name.out"; then
    echo "$name: pass"
  else
    echo "$name: FAIL (see $build/$name.out)"
    failures=$((failures + 1))
  fi
}

part_rtl="rtl/opu_part.sv rtl/opu_part_ingress.sv rtl/opu_state_banks.sv rtl/opu_part_egress.sv rtl/opu_part_bist.sv"
lanes_rtl=$(ls rtl/*.sv | grep -v -e opu_part -e opu_state_banks -e opu_cluster -e opu_fabric -e opu_norm_unit \
  -e opu_amax_history -e opu_tap -e opu_bist_ctrl -e opu_sram -e opu_sync -e opu_clock_gate)
memories="rtl/opu_sram_256x64.sv rtl/opu_sram_256x128.sv models/fakeram_256x64.sv models/fakeram_256x128.sv"

# clock gate race
verilator --binary --timing -Wno-fatal --top-module clock_gate_race_tb --Mdir "$build/clock_gate" -o tb \
  tests/unit/part/clock_gate_race_tb.sv rtl/opu_clock_gate.sv > "$build/clock_gate.log" 2>&1
check clock_gate "$build/clock_gate/tb"

# memory test engine
verilator --binary --timing -Wno-fatal --top-module opu_part_bist_tb -GLANES=$lanes --Mdir "$build/bist" -o tb \
  tests/unit/part/opu_part_bist_tb.sv rtl/opu_part_bist.sv rtl/opu_state_banks.sv $memories > "$build/bist.log" 2>&1
check bist "$build/bist/tb"

# four-state reset with Icarus, which does not parse the norm unit's divider and square root
icarus_rtl=$(echo $part_rtl $lanes_rtl $memories rtl/opu_clock_gate.sv | tr ' ' '\n' | grep -v -e fp32_div -e fp32_sqrt)
iverilog -g2012 -P opu_part_reset_tb.LANES=$lanes -o "$build/reset_four_state" tests/unit/part/opu_part_reset_tb.sv \
  $icarus_rtl > "$build/reset_four_state.log" 2>&1
check reset_four_state vvp "$build/reset_four_state"

# partition against the reference model
vectors=$build/vectors
python3 tests/unit/part/part_vectors.py "$vectors/a" --lanes $lanes --seed 1 --tiles 1,2,1
python3 tests/unit/part/part_vectors.py "$vectors/b" --lanes $lanes --seed 2 --tiles 1,1,1,1 --skip --reserved 20
verilator --binary --timing -Wno-fatal --top-module opu_part_tb -GLANES=$lanes --Mdir "$build/part" -o tb \
  tests/unit/part/opu_part_tb.sv $part_rtl $lanes_rtl $memories rtl/opu_clock_gate.sv > "$build/part.log" 2>&1
check full_rate "$build/part/tb" +vectors=$vectors/a
check stalls "$build/part/tb" +vectors=$vectors/a +in_gap=30 +out_stall=40 +verilator+seed+3
check skipped_back_pressure "$build/part/tb" +vectors=$vectors/b +out_stall=85
check reset_mid_traffic "$build/part/tb" +vectors=$vectors/b +in_gap=60 +reset_at=2500
check memory_test_then_reset "$build/part/tb" +vectors=$vectors/b +out_stall=70 +reset_at=3300 +bist_first

echo "$failures failed"
[ $failures -eq 0 ]
