#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench.sh  Testbench runs on the RTL at a chosen context count
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

num_odu=${1:-512}
out=build/bench/odu$num_odu
threads=${BENCH_THREADS:-4}
mkdir -p "$out"

# Sources from design.json, bench last
mapfile -t files < <(python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))")
mapfile -t runs  < <(python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['bench']['plusargs']))")

verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -DOHP_NUM_ODU="$num_odu" \
  --top-module ohp_tb --Mdir "$out/obj" -o bench "${files[@]}" >"$out/build.log" 2>&1 || {
  grep -E '%Error' "$out/build.log" | head -n 20 >&2
  exit 1
}

# Every run must end in BENCH PASS
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  # shellcheck disable=SC2086
  if timeout 300 "$out/obj/bench" +verilator+seed+1 $run +period_ns=1.0 >"$log" 2>&1 \
     && grep -q '^BENCH PASS' "$log" && ! grep -qE '^(BENCH FAIL|%Error)' "$log"; then
    printf '%-28s pass  %s\n' "$name" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf '%-28s FAIL  %s\n' "$name" "$(grep -E '^(BENCH|MISMATCH|ERROR)' "$log" | head -n 2 | tr '\n' ' ')"
    failed=1
  fi
done
exit $failed
