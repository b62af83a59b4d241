#!/usr/bin/env bash
# ============================================================================
# retry_faults.sh
# Plants retry disable read faults and expects failing runs
# ============================================================================

set -u -o pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 OUTPUT_FOLDER [PERIOD_NS]" >&2
  exit 2
fi
out=$(mkdir -p "$1" && cd "$1" && pwd) || exit 2
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2

for tool in verilator python3 timeout cmp diff; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found" >&2
    echo "RETRY FAULTS FAIL"
    exit 1
  fi
done

design() {
  python3 -c "import json; v = json.load(open('design.json'))$1; print('\n'.join(v) if isinstance(v, list) else v)"
}

if ! mapfile -t rtl_files < <(design '["files"]') || [ ${#rtl_files[@]} -eq 0 ] ||
   ! mapfile -t bench_files < <(design '["bench"]["files"]') || [ ${#bench_files[@]} -eq 0 ]; then
  echo "FAIL: no RTL or bench files in design.json" >&2
  echo "RETRY FAULTS FAIL"
  exit 1
fi
period=${2:-$(design '["clocks"][0]["period_ns"]')}
if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "FAIL: bad core period '$period'" >&2
  echo "RETRY FAULTS FAIL"
  exit 1
fi

models=(models/*.sv)
for file in "${rtl_files[@]}" "${bench_files[@]}" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file not found" >&2
    echo "RETRY FAULTS FAIL"
    exit 1
  fi
done

run="+test=retry_edge"

# ============================================================================
# Faults
# ============================================================================

# name | file under rtl/ | description
faults=(
  "retry_read_late|khme_registers.sv|retry disable read one edge late, from the next CTRL value"
  "retry_read_early|khme_move_commit.sv|retry disable read one edge early, through one more register"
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

# ctrl_q[2] as it will be after the coming edge
plant_retry_read_late() {
  replace "$1" \
    "  assign ctrl_retry_off = ctrl_q[2];" \
    "  assign ctrl_retry_off = !rst_n ? 1'b0 : (wr_pulse_q && (addr_q == ADDR_CTRL)) ? data_q[2] : ctrl_q[2];"
}

# retry_off one more register stage before the read
plant_retry_read_early() {
  replace "$1" \
    "  logic              retry_valid_q;
" \
    "  logic              retry_valid_q;
  logic              retry_off_q;
" \
    "  // Update port and commit
  // ---------------------------------------------------------------------------

" \
    "  // Update port and commit
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_off_q <= 1'b0;
    end else begin
      retry_off_q <= retry_off;
    end
  end

" \
    "      retry_valid_q   <= present && cur_finish && !retry_off;" \
    "      retry_valid_q   <= present && cur_finish && !retry_off_q;"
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

# Writes the case's verdict to $folder/verdict.
build_and_run() {
  local folder=$1
  local sources=()
  local log=$folder/retry_edge.log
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
declare -A problem
if grep '^%Error' "$out/clean/lint.log" | grep -qv '^%Error: Exiting due to [0-9]* warning'; then
  problem[clean]="lint of the unchanged RTL failed ($out/clean/lint.log)"
fi
for fault in "${faults[@]}"; do
  IFS='|' read -r name file text <<< "$fault"
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  cases+=("$name")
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

# at most three builds at once
pids=()
for name in "${cases[@]}"; do
  if [ -z "${problem[$name]:-}" ]; then
    build_and_run "$out/$name" &
    pids+=($!)
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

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
  [ "$note" = "as expected" ] || failed=1
  printf '%-18s %-12s %s\n' "$name" "$note" "$verdict"
  if [[ $verdict == "BENCH FAIL"* ]]; then
    grep -m 3 -E 'ERROR|%Error' "$work/retry_edge.log" | cut -c 1-200 | sed 's/^/   /'
  elif [ "$verdict" = "build failed" ]; then
    tail -5 "$work/build.log" | cut -c 1-200 | sed 's/^/   /'
  fi
done

if [ $failed -eq 0 ]; then
  echo "RETRY FAULTS PASS"
  exit 0
fi
echo "RETRY FAULTS FAIL"
exit 1
