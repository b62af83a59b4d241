#!/usr/bin/env bash
# ============================================================================
# gate_faults.sh
# Plants media clock gate faults and expects failing runs
# ============================================================================

set -u -o pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUTPUT_FOLDER" >&2
  exit 2
fi
out=$(mkdir -p "$1" && cd "$1" && pwd) || exit 2
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2

for tool in verilator python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done

design() {
  python3 -c "import json; v = json.load(open('design.json'))$1; print('\n'.join(v) if isinstance(v, list) else v)"
}

mapfile -t rtl_files   < <(design '["files"]')
mapfile -t bench_files < <(design '["bench"]["files"]')
mapfile -t design_runs < <(design '["bench"]["plusargs"]')
period=$(design '["clocks"][0]["period_ns"]')

probe_runs=("+test=migrate +internal_probes +random_check"
            "+test=reinsert +internal_probes"
            "+test=retry_burst +internal_probes")

# ============================================================================
# Build and run one bench
# ============================================================================

# Sets $failed to the number of failing runs, or to -1 for a failed build.
bench_runs() {
  local folder=$1
  shift
  local run log last
  failed=-1
  mkdir -p "$folder/runs"
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module khme_tb -Mdir "$folder/obj" "$@" \
         > "$folder/build.log" 2>&1; then
    tail -10 "$folder/build.log" | sed 's/^/      /'
    echo "      build failed"
    return
  fi
  failed=0
  for run in "${runs[@]}"; do
    log=$folder/runs/$(echo "$run" | sed 's/^+//; s/ +/,/g' | tr -c 'a-zA-Z0-9_=,\n' '_').log
    # shellcheck disable=SC2086
    timeout 300 "$folder/obj/Vkhme_tb" $run +period_ns=$period > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
      printf '      %-62s BENCH PASS\n' "$run"
    else
      printf '      %-62s BENCH FAIL, %s\n' "$run" "$(grep -m 1 -E '^[0-9]+ errors$' "$log" || echo 'no verdict')"
      grep -m 3 -E 'ERROR|%Error' "$log" | cut -c 1-160 | sed 's/^/         /'
      failed=$((failed + 1))
    fi
  done
}

# ============================================================================
# Faults
# ============================================================================

# name | file under rtl/ | bench that must catch it | sed script | description
faults=(
  "page_late|lib/khme_page_ram.sv|design|s/^  khme_clock_gate u_gate (/  logic ce_late;\n  always_ff @(posedge clk) ce_late <= ce;\n\n&/; s/\.enable  (ce),/.enable  (ce_late),/|page buffer gate enabled one cycle after ce"
  "staging_write_by_read|lib/khme_staging_ram.sv|design|/u_wgate (/,/);/ s/\.enable  (wen)/.enable  (ren)/|staging write gate driven by ren"
  "staging_read_late|lib/khme_staging_ram.sv|design|s/^  khme_clock_gate u_rgate (/  logic ren_late;\n  always_ff @(posedge rclk) ren_late <= ren;\n\n&/; /u_rgate (/,/);/ s/\.enable  (ren)/.enable  (ren_late)/|staging read gate enabled one cycle after ren"
  "page_open|lib/khme_page_ram.sv|probes|s/\.enable  (ce),/.enable  (1'b1),/|page buffer gate held open"
  "staging_read_open|lib/khme_staging_ram.sv|probes|/u_rgate (/,/);/ s/\.enable  (ren)/.enable  (1'b1)/|staging read gate held open"
)

missed=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name file bench script text <<< "$fault"
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  sed -i -e "$script" "$work/rtl/$file"

  echo "== $name: $text ($file)"
  if cmp -s "rtl/$file" "$work/rtl/$file"; then
    echo "   not planted: the sed script matched nothing"
    missed=1
    continue
  fi
  diff "rtl/$file" "$work/rtl/$file" | grep '^[<>]' | sed 's/^/   /'

  sources=()
  for source in "${rtl_files[@]}"; do
    sources+=("$work/$source")
  done
  sources+=(models/*.sv "${bench_files[@]}")

  if [ "$bench" = design ]; then
    echo "   design bench:"
    runs=("${design_runs[@]}")
    bench_runs "$work/design" "${sources[@]}"
  else
    # The fault changes no result, so the bench with only its own probes is
    # expected to pass. That run is shown and not judged.
    runs=("${probe_runs[@]}")
    echo "   bench with its own probes, without the gate probes:"
    bench_runs "$work/own_probes" -DKHME_INTERNAL_PROBES "${sources[@]}" tb/khme_tb_probes.sv
    echo "   bench with the gate probes:"
    bench_runs "$work/gate_probes" -DKHME_INTERNAL_PROBES "${sources[@]}" tb/khme_tb_probes.sv \
      tests/probes/khme_gate_probes.sv
  fi

  if [ "$failed" -gt 0 ]; then
    echo "   caught: $failed of ${#runs[@]} runs failed"
  else
    echo "   MISSED"
    missed=1
  fi
done

if [ $missed -eq 0 ]; then
  echo "PASS: every fault caught"
else
  echo "FAIL: a fault was not caught or not run"
fi
exit $missed
