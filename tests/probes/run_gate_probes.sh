#!/usr/bin/env bash
# ============================================================================
# run_gate_probes.sh
# Builds and runs the bench with the gate probes
# ============================================================================

set -u -o pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUTPUT_FOLDER" >&2
  exit 2
fi
out=$(mkdir -p "$1" && cd "$1" && pwd) || exit 2
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2

for tool in verilator python3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done

# ============================================================================
# Build
# ============================================================================

design() {
  python3 -c "import json; v = json.load(open('design.json'))$1; print('\n'.join(v) if isinstance(v, list) else v)"
}

mapfile -t rtl_files   < <(design '["files"]')
mapfile -t bench_files < <(design '["bench"]["files"]')
mapfile -t design_runs < <(design '["bench"]["plusargs"]')
period=$(design '["clocks"][0]["period_ns"]')

probe_files=(tb/khme_tb_probes.sv tests/probes/khme_gate_probes.sv)
for file in "${rtl_files[@]}" models/*.sv "${bench_files[@]}" "${probe_files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file missing" >&2
    exit 1
  fi
done

echo "building in $out"
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module khme_tb -DKHME_INTERNAL_PROBES \
       -Mdir "$out/obj" "${rtl_files[@]}" models/*.sv "${bench_files[@]}" "${probe_files[@]}" \
       > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "FAIL: build"
  exit 1
fi

# ============================================================================
# Runs
# ============================================================================

runs=("+test=migrate +internal_probes +random_check"
      "+test=reinsert +internal_probes"
      "+test=retry_burst +internal_probes")
declare -A listed=()
for run in "${runs[@]}"; do
  listed[$run]=1
done

# Left out: starve and forward fill at most one page, so page buffer 1 is
# never enabled in them and its pin would fail the probe's end check.
for run in "${design_runs[@]}"; do
  run="$run +internal_probes"
  case "$run" in
    "+test=starve "*|"+test=forward "*) ;;
    *) [ -n "${listed[$run]:-}" ] || runs+=("$run") ;;
  esac
done

# Judged as the sign-off does: the last line that the simulator did not add
# is BENCH PASS, and no BENCH FAIL stands anywhere.
mkdir -p "$out/runs"
status=0
for run in "${runs[@]}"; do
  log=$out/runs/$(echo "$run" | sed 's/^+//; s/ +/,/g' | tr -c 'a-zA-Z0-9_=,\n' '_').log
  # shellcheck disable=SC2086
  "$out/obj/Vkhme_tb" $run +period_ns=$period > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    verdict="BENCH PASS"
  else
    verdict="BENCH FAIL"
    status=1
  fi
  printf '%-62s %s\n' "$run" "$verdict"
  grep -E 'media gate|note: sketch' "$log" | sed 's/^\[[0-9]*\] /    /'
  if [ "$verdict" != "BENCH PASS" ]; then
    grep -m 5 'ERROR' "$log" | sed 's/^/    /'
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS: ${#runs[@]} runs"
else
  echo "FAIL"
fi
exit $status
