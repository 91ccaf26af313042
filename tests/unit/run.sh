#!/usr/bin/env bash
# Unit benches in Verilator

set -u
cd "$(dirname "$0")/../.."

build=${UNIT_BUILD:-build/unit}
passed=0
failed=0

if [ -z "${FLOW_HOME:-}" ]; then
  echo "unit: FLOW_HOME is not set, so the kit's cell models cannot be found"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build and run one bench; extra arguments go to Verilator
run_bench() {
  local bench=$1
  local label=$2
  shift 2
  local dir=$build/$label
  mkdir -p "$dir"

  echo "unit: building $label"
  if ! verilator --binary --timing -j 4 -Wno-fatal --Mdir "$dir" --top-module "$bench" "$@" \
      -f "${list:-tests/unit/$bench.f}" > "$dir/build.log" 2>&1; then
    echo "unit: $label did not build, see $dir/build.log"
    failed=$((failed + 1))
    return
  fi

  echo "unit: running $label"
  "$dir/V$bench" +verilator+rand+reset+2 ${plusargs:-} > "$dir/run.log" 2>&1
  if grep -qE '^(BENCH PASS|PASS [a-z_]+|[a-z_]+: PASS)' "$dir/run.log" \
      && ! grep -qE 'BENCH FAIL|^FAIL |: FAIL|^ERROR' "$dir/run.log"; then
    echo "unit: $label passed"
    passed=$((passed + 1))
  else
    grep -E "ERROR|FAIL" "$dir/run.log" | head -5
    echo "unit: $label failed, see $dir/run.log"
    failed=$((failed + 1))
  fi
}

run_bench ram_wrappers_tb ram_wrappers_tb
run_bench sync_tb sync_tb
run_bench ahb_regs_tb ahb_regs_tb
run_bench mbist_tb mbist_tb
run_bench mbist_tb mbist_tb_engines3 -GENGINES=3
run_bench mbist_tb mbist_tb_engines10 -GENGINES=10
list=tests/unit/egress/egress_tb.f run_bench egress_tb egress_tb
list=tests/unit/extract_engine/extract_engine.f run_bench extract_engine_tb extract_engine_tb
list=tests/unit/pairing/pairing.f run_bench pairing_tb pairing_tb
list=tests/unit/front/front.f run_bench front_tb front_tb
list=tests/unit/front/front.f plusargs=+only=long run_bench front_tb front_tb_engines3 -GENGINES=3
list=tests/unit/front/front.f plusargs=+only=spacing run_bench front_tb front_tb_engines10 -GENGINES=10

# Whole block at the most engines, built once and run once per test
run_chip() {
  local dir=$build/chip_engines10
  mkdir -p "$dir"

  # Copy the bench with a ten-engine block, since the bench itself sets no parameter of the block
  sed 's/^  smb_extractor dut (/  smb_extractor #(.ENGINES(10)) dut (/' tb/smb_extractor_tb.sv > "$dir/smb_extractor_tb.sv"
  if ! grep -q 'ENGINES(10)' "$dir/smb_extractor_tb.sv"; then
    echo "unit: the bench copy has no ten-engine block"
    failed=$((failed + 1))
    return
  fi

  # List the bench, the RTL and the models as the design description gives them
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["files"] + d["files"]))' \
      | sed "s#^tb/smb_extractor_tb.sv\$#$dir/smb_extractor_tb.sv#" > "$dir/chip.f"
  ls models/*.v >> "$dir/chip.f"
  grep '^-v' tests/unit/pairing/pairing.f >> "$dir/chip.f"
  echo "unit: building chip_engines10"
  # Split the bench's long tasks and compile at -O1, since one unsplit file takes over half an hour at -O2
  if ! verilator --binary --timing -j 4 -Wno-fatal --Mdir "$dir" --top-module smb_extractor_tb \
      --timescale 1ns/1ps --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      -f "$dir/chip.f" > "$dir/build.log" 2>&1; then
    echo "unit: chip_engines10 did not build, see $dir/build.log"
    failed=$((failed + 1))
    return
  fi
  local args
  for args in "$@"; do
    local label=chip_engines10_${args//[^a-z0-9]/_}
    echo "unit: running $label"
    # shellcheck disable=SC2086
    "$dir/Vsmb_extractor_tb" +verilator+rand+reset+2 $args > "$build/$label.log" 2>&1
    if grep -q '^BENCH PASS' "$build/$label.log" && ! grep -q 'BENCH FAIL' "$build/$label.log"; then
      echo "unit: $label passed"
      passed=$((passed + 1))
    else
      grep -E "ERROR|FAIL" "$build/$label.log" | head -5
      echo "unit: $label failed, see $build/$label.log"
      failed=$((failed + 1))
    fi
  done
}

run_chip "+test=paths" "+test=paths +case=held_requests" "+test=bursts +case=header_spacing" "+test=compound" \
  "+test=corners +case=flow_generation_round" "+test=corners +case=path_slot_hold" \
  "+test=corners +case=cut_turn_stale" "+test=corners +case=cut_rest_response" \
  "+test=corners +case=paused_request" "+test=corners +case=order_wrap" \
  "+test=corners +case=held_slot_fileids" "+test=corners +case=named_slot_return" \
  "+test=corners +case=create_run_stall" \
  "+test=corners +case=aged_header_store" "+test=corners +case=refused_header_store" \
  "+test=corners +case=restart_groups" "+test=corners +case=bar_round" \
  "+test=corners +case=interim_rest_order" "+test=corners +case=unnamed_slot_takes" \
  "+test=corners +case=new_fileid_burst"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
