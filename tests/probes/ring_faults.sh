#!/usr/bin/env bash
# ============================================================================
# ring_faults.sh
# Plants ring error clear faults and expects failing runs
# ============================================================================

set -u -o pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 OUTPUT_FOLDER [BUILDS_AT_ONCE]" >&2
  exit 2
fi
out=$(mkdir -p "$1" && cd "$1" && pwd) || exit 2
builds=${2:-2}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2

for tool in verilator python3 timeout cmp diff; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found" >&2
    echo "RING FAULTS FAIL"
    exit 1
  fi
done
if ! [[ $builds =~ ^[1-4]$ ]]; then
  echo "FAIL: builds at once must be 1 to 4, not '$builds'" >&2
  echo "RING FAULTS FAIL"
  exit 1
fi

design() {
  python3 -c "import json; v = json.load(open('design.json'))$1; print('\n'.join(v) if isinstance(v, list) else v)"
}

if ! mapfile -t rtl_files < <(design '["files"]') || [ ${#rtl_files[@]} -eq 0 ] ||
   ! mapfile -t bench_files < <(design '["bench"]["files"]') || [ ${#bench_files[@]} -eq 0 ]; then
  echo "FAIL: no RTL or bench files in design.json" >&2
  echo "RING FAULTS FAIL"
  exit 1
fi
period=$(design '["clocks"][0]["period_ns"]')
if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "FAIL: bad core period '$period'" >&2
  echo "RING FAULTS FAIL"
  exit 1
fi

models=(models/*.sv)
for file in "${rtl_files[@]}" "${bench_files[@]}" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file not found" >&2
    echo "RING FAULTS FAIL"
    exit 1
  fi
done

run="+test=reset_ring"

# ============================================================================
# Faults
# ============================================================================

# Each fault must fail the run with its own message, so a failure for another
# reason does not count as caught.
# name | file under rtl/ | description | message (extended regular expression)
faults=(
  "clear_any_access|khme_ring_station.sv|cleared by every access with the core up and by a held byte 0 write|EVENT\[8\] byte 0 reads [0-9]+ after a THRESHOLD write"
  "clear_in_reset|khme_ring_station.sv|cleared by a byte 0 write made in core reset|EVENT\[8\] byte 0 reads [0-9]+ after a write of it in core reset"
)

# Replaces each OLD by its NEW; fails unless each OLD is found exactly once.
replace() {
  python3 - "$@" << 'EOF'
import sys
path, pairs = sys.argv[1], sys.argv[2:]
text = open(path).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    found = text.count(old)
    if found != 1:
        sys.exit(f"pattern found {found} times: {old.strip().splitlines()[0]}")
    text = text.replace(old, new)
open(path, "w").write(text)
EOF
}

clear_term="  assign local_clear = (state_q == EXECUTE) & core_up & local_access & request_write"

# the first AND made an OR
plant_clear_any_access() {
  replace "$1" "$clear_term" \
    "  assign local_clear = (state_q == EXECUTE) & core_up | local_access & request_write"
}

# core_up left out
plant_clear_in_reset() {
  replace "$1" "$clear_term" \
    "  assign local_clear = (state_q == EXECUTE) & local_access & request_write"
}

# ============================================================================
# Copies, lint and builds
# ============================================================================

# Lint warnings of a copy, without the folder and the line positions.
lint() {
  local folder=$1 prefix=$2
  local sources=()
  for source in "${rtl_files[@]}"; do
    sources+=("$prefix$source")
  done
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module kersantite_hme \
    "${sources[@]}" "${models[@]}" > "$folder/lint.log" 2>&1
  grep -E '^%(Warning|Error)' "$folder/lint.log" | sed "s|$prefix||g; s|\.sv:[0-9]*:[0-9]*:|.sv:|" | sort
}

# Writes the run's verdict to $folder/verdict.
build_and_run() {
  local folder=$1
  local sources=()
  local log=$folder/reset_ring.log
  local status last
  for source in "${rtl_files[@]}"; do
    sources+=("$folder/$source")
  done
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module khme_tb -Mdir "$folder/obj" \
         "${sources[@]}" "${models[@]}" "${bench_files[@]}" > "$folder/build.log" 2>&1; then
    echo "build failed" > "$folder/verdict"
    return
  fi
  # shellcheck disable=SC2086
  timeout 300 "$folder/obj/Vkhme_tb" $run +period_ns=$period > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -1)
  if [ $status -eq 124 ]; then
    echo "timeout after 300 s" > "$folder/verdict"
  elif grep -q '^BENCH FAIL' "$log"; then
    echo "BENCH FAIL, $(grep -m 1 -E '^[0-9]+ errors$' "$log" || echo 'no error count')" > "$folder/verdict"
  elif [ "$last" = "BENCH PASS" ]; then
    echo "BENCH PASS" > "$folder/verdict"
  else
    echo "no verdict, exit $status" > "$folder/verdict"
  fi
}

rm -rf "$out/clean"
mkdir -p "$out/clean"
cp -r rtl "$out/clean/rtl"
lint_clean=$(lint "$out/clean" "$out/clean/")

cases=(clean)
declare -A problem message
if grep '^%Error' "$out/clean/lint.log" | grep -qv '^%Error: Exiting due to [0-9]* warning'; then
  problem[clean]="lint of the unchanged RTL failed ($out/clean/lint.log)"
fi
for fault in "${faults[@]}"; do
  IFS='|' read -r name file text pattern <<< "$fault"
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  cases+=("$name")
  message[$name]=$pattern
  if ! "plant_$name" "$work/rtl/$file" > "$work/plant.log" 2>&1; then
    problem[$name]="not planted: $(tail -1 "$work/plant.log")"
    continue
  fi
  if cmp -s "rtl/$file" "$work/rtl/$file"; then
    problem[$name]="not planted: the copy equals rtl/$file"
    continue
  fi
  diff "rtl/$file" "$work/rtl/$file" > "$work/plant.diff"
  if ! diff <(echo "$lint_clean") <(lint "$work" "$work/") > "$work/lint.diff"; then
    problem[$name]="lint differs from the original ($work/lint.diff)"
  fi
done

# at most $builds builds at once, 4 threads each
running=0
for name in "${cases[@]}"; do
  if [ -z "${problem[$name]:-}" ]; then
    if [ $running -ge "$builds" ]; then
      wait -n
      running=$((running - 1))
    fi
    build_and_run "$out/$name" &
    running=$((running + 1))
  fi
done
wait

# ============================================================================
# Verdicts
# ============================================================================

echo "$run at $period ns"
failed=0
for name in "${cases[@]}"; do
  work=$out/$name
  verdict=${problem[$name]:-$(cat "$work/verdict" 2> /dev/null || echo 'no verdict written')}
  if [ "$name" = clean ]; then
    want="BENCH PASS"
  else
    want="BENCH FAIL"
  fi
  case "$verdict" in
    "$want"*)
      note="as expected" ;;
    "BENCH PASS")
      note="MISSED" ;;
    "BENCH FAIL"*)
      note="UNEXPECTED" ;;
    *)
      note="ERROR" ;;
  esac
  if [ "$note" = "as expected" ] && [ "$name" != clean ] &&
     ! grep -qE "ERROR: ${message[$name]}" "$work/reset_ring.log"; then
    note="OTHER FAILURE"
  fi
  [ "$note" = "as expected" ] || failed=1
  printf '%-18s %-14s %s\n' "$name" "$note" "$verdict"
  if [[ $verdict == "BENCH FAIL"* ]]; then
    grep -E 'ERROR|%Error' "$work/reset_ring.log" | head -6 | cut -c 1-200 | sed 's/^/   /'
  elif [ "$verdict" = "build failed" ]; then
    tail -5 "$work/build.log" | cut -c 1-200 | sed 's/^/   /'
  fi
done

if [ $failed -eq 0 ]; then
  echo "RING FAULTS PASS"
  exit 0
fi
echo "RING FAULTS FAIL"
exit 1
