#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# lockstep.sh
# Lockstep bench runs of two engine RTLs
# ----------------------------------------------------------------------------
#
# Usage: lockstep.sh [R20_RTL [R21_RTL [WORK]]], from the project's root
# Defaults: rtl/, the patched copy build/guadiana_ixe_eco/src/rtl/ that make
# eco-source writes, and build/lockstep. BENCH_ROOT (default the current
# folder) gives the benches, views and run lists.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
bench_root=${BENCH_ROOT:-$(pwd)}
r20_rtl=$(cd "${1:-rtl}" && pwd)
r21_rtl=$(cd "${2:-build/guadiana_ixe_eco/src/rtl}" && pwd)
work=${3:-$(pwd)/build/lockstep}
run_jobs=${RUN_JOBS:-12}

rm -rf "$work"
mkdir -p "$work/src" "$work/logs"

# ============================================================================
# Renamed copies
# ============================================================================

# Every module and package of a copy gets the prefix, so both copies can
# share one simulation. The SRAM, sensor and cell models keep their names
# because the copies instantiate the same models.
rename_copy() {
  local source=$1
  local prefix=$2
  local target=$work/src/$prefix
  mkdir -p "$target"

  local names
  names=$(grep -hoP '^\s*(module|package|interface)\s+\K\w+' "$source"/*.sv | sort -u | paste -sd'|')
  printf 's/\\b(%s)\\b/%s_\\1/g\n' "$names" "$prefix" > "$target.sed"

  local file
  for file in "$source"/*.sv; do
    sed -E -f "$target.sed" "$file" > "$target/${prefix}_$(basename "$file")"
  done
  sha256sum "$source"/*.sv > "$target.sha256"
}

# Packages ahead of the modules, with ixe_pkg first
ordered_files() {
  local folder=$1
  ls "$folder"/*ixe_pkg.sv
  ls "$folder"/*_pkg.sv | grep -v 'ixe_pkg\.sv$' || true
  ls "$folder"/*.sv | grep -v '_pkg\.sv$'
}

rename_copy "$r20_rtl" r20
rename_copy "$r21_rtl" r21

# The benches import the packages under their own names
mkdir -p "$work/src/bench_pkg"
cp "$r20_rtl"/ixe_pkg.sv "$r20_rtl"/ixe_rx_pkg.sv "$r20_rtl"/ixe_ctl_pkg.sv "$work/src/bench_pkg/"

# ============================================================================
# Benches
# ============================================================================

# Probes and checks are bound into the 2.0 copy, which drives the ports
mkdir -p "$work/src/tb"
for file in "$bench_root"/tb/*.sv; do
  sed -E 's/^bind[[:space:]]+(\w+)/bind r20_\1/' "$file" > "$work/src/tb/$(basename "$file")"
done

# One line per bench build: name|top|files, then one line per run:
# run|name|plusargs
python3 - "$bench_root" > "$work/benches.txt" <<'EOF'
import json
import sys
import tomllib

root = sys.argv[1]
design = json.load(open(f"{root}/design.json"))
common = tomllib.load(open(f"{root}/signoff/guadiana_ixe_common.toml", "rb"))

benches = [(design["bench"]["top"], design["bench"]["top"], design["bench"]["files"], design["bench"]["plusargs"])]
for extra in common["extra_bench"]:
    name = extra["top"]
    if any(path.endswith("ixe_tb_checks.sv") for path in extra["files"]):
        name += "_checks"
    benches.append((name, extra["top"], extra["files"], extra["plusargs"]))

for name, top, files, plusargs in benches:
    print(f"bench|{name}|{top}|{' '.join(files)}")
    for plusarg in plusargs:
        print(f"run|{name}|{plusarg}")
EOF

# ============================================================================
# Builds
# ============================================================================

common_files=(
  "$work/src/bench_pkg/ixe_pkg.sv"
  "$work/src/bench_pkg/ixe_rx_pkg.sv"
  "$work/src/bench_pkg/ixe_ctl_pkg.sv"
)
mapfile -t r20_files < <(ordered_files "$work/src/r20")
mapfile -t r21_files < <(ordered_files "$work/src/r21")
model_files=(
  "$bench_root"/views/sram/*.v
  "$bench_root"/views/vt_sensor/vt_sensor_stimulus.sv
  "$bench_root"/views/vt_sensor/vt_sensor.v
)

build_bench() {
  local name=$1
  local top=$2
  shift 2
  local bench_files=()
  local file
  for file in "$@"; do
    case $file in
      tb/*) bench_files+=("$work/src/$file") ;;
      *)    bench_files+=("$bench_root/$file") ;;
    esac
  done
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$top" -Mdir "$work/obj_$name" -o "V$name" \
    "${common_files[@]}" "${r20_files[@]}" "${r21_files[@]}" "$here/guadiana_ixe_lockstep.sv" \
    "${model_files[@]}" "${bench_files[@]}" > "$work/logs/build_$name.log" 2>&1
}

build_pids=()
while IFS='|' read -r kind name top files; do
  [ "$kind" = bench ] || continue
  # shellcheck disable=SC2086
  build_bench "$name" "$top" $files &
  build_pids+=("$!")
done < "$work/benches.txt"

build_failed=0
for pid in "${build_pids[@]}"; do
  wait "$pid" || build_failed=1
done
if [ "$build_failed" = 1 ]; then
  for log in "$work"/logs/build_*.log; do
    grep -q '%Error' "$log" || continue
    echo "build failed: $log"
    grep -m 10 '%Error' "$log"
  done
  exit 2
fi

# ============================================================================
# Runs
# ============================================================================

# A mismatch is an $error, and the raised limit keeps the run going so that
# every mismatch is counted. Verilator then exits 0, so the verdict comes
# from the log.
run_one() {
  local name=$1
  local plusargs=$2
  local label
  label=$(echo "$plusargs" | sed -E 's/\+test=//; s/ \+seed=/_seed/')
  # shellcheck disable=SC2086
  (cd "$work" && "./obj_$name/V$name" $plusargs +verilator+error+limit+1000000 \
    > "logs/${name}__$label.log" 2>&1) || true
}

while IFS='|' read -r kind name plusargs; do
  [ "$kind" = run ] || continue
  while [ "$(jobs -rp | wc -l)" -ge "$run_jobs" ]; do
    wait -n || true
  done
  run_one "$name" "$plusargs" &
done < "$work/benches.txt"
wait

# ============================================================================
# Table
# ============================================================================

failed=0
table=$work/table.txt
printf '%-24s %-20s %8s %8s %8s %10s  %s\n' bench run cycles compared stopped mismatches bench > "$table"

while IFS='|' read -r kind name plusargs; do
  [ "$kind" = run ] || continue
  label=$(echo "$plusargs" | sed -E 's/\+test=//; s/ \+seed=/_seed/')
  log="$work/logs/${name}__$label.log"

  summary=$(grep -m 1 '^lockstep summary:' "$log" || true)
  if [ -z "$summary" ]; then
    cycles=none
    compared=none
    stopped=none
    mismatches=none
    failed=1
  else
    compared=$(echo "$summary" | sed -E 's/.*compared ([0-9]+) of.*/\1/')
    cycles=$(echo "$summary" | sed -E 's/.* of ([0-9]+) cycles.*/\1/')
    stopped=$(echo "$summary" | sed -E 's/.*stopped at ([^,]+),.*/\1/')
    mismatches=$(echo "$summary" | sed -E 's/.* ([0-9]+) mismatches.*/\1/')
    [ "$mismatches" = 0 ] || failed=1
  fi

  # The benches see release 2.0 at the ports, so they pass as on 2.0
  if grep -q '^BENCH PASS' "$log"; then
    result=pass
  else
    result=fail
    failed=1
  fi

  printf '%-24s %-20s %8s %8s %8s %10s  %s\n' "$name" "$label" "$cycles" "$compared" "$stopped" "$mismatches" "$result" >> "$table"
done < "$work/benches.txt"

cat "$table"
echo "2.0 RTL: $r20_rtl"
echo "2.1 RTL: $r21_rtl"

if [ "$failed" = 0 ]; then
  echo "LOCKSTEP PASS"
else
  grep -h -m 3 'lockstep: .* differs' "$work"/logs/*__*.log | head -20 || true
  echo "LOCKSTEP FAIL"
  exit 1
fi
