#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_compare.sh
# Changed endpoints of the patched netlist, by equivalence
# ----------------------------------------------------------------------------
#
# Usage: eco_compare.sh RELEASED PATCHED LAYOUT_NETLIST OUT_DIR
# ECO_LIBERTY and ECO_LEF hold the libraries, EQUIV the equivalence command,
# ECO_THREADS and ECO_WALL its threads and time limit.
#
# eqcheck lists at most the differences that one sweep finds, and stops. The
# released netlist is therefore patched with the cones of the endpoints found
# so far and compared again, until the patched released netlist is proved
# equal to the patched RTL's netlist, register by register.
set -euo pipefail

released=$(realpath "$1")
patched=$(realpath "$2")
layout_netlist=$(realpath "$3")
out=$4
limit=${ECO_ROUNDS:-30}
scripts=$(pwd)/scripts

rm -rf "$out"
mkdir -p "$out/in"
out=$(realpath "$out")
cd "$out"

# Registers keep their names, but synthesis appends a suffix for the kind of
# register it built, which can differ between the two runs
strip_suffix() {
    sed -E 's/^(\s+\S+\s+\\\S+)\$_[A-Z0-9_]+_ /\1 /' "$1" > "$2"
}
strip_suffix "$patched" in/patched.v

liberty_list=$(echo $ECO_LIBERTY | sed 's/ /, /g')
job() {
    cat > "job_$1.yaml" <<JOB
input_paths: [in/candidate.v, in/patched.v]
verilog_design1_top: guadiana_ixe
verilog_design2_top: guadiana_ixe
liberty_files: [$liberty_list]
registers: paired
constants: {scan_en: 0}
report_json: report_$1.json
log_file: eqcheck_$1.log
threads: ${ECO_THREADS:-4}
budget_wall_s: ${ECO_WALL:-1200}
max_reported_differences: 100000
JOB
}

differences() {
    python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
for difference in report['comparison']['differences']:
    print(difference['golden'])
" "$1"
}

cone_arguments=()
for lef in $ECO_LEF; do cone_arguments+=(--lef "$lef"); done
for liberty in $ECO_LIBERTY; do cone_arguments+=(--liberty "$liberty"); done

# Round 0 compares the released netlist itself
strip_suffix "$released" in/candidate.v
: > changed.txt
for round in $(seq 0 "$limit"); do
    job "$round"
    status=0
    $EQUIV --config "job_$round.yaml" > "eqcheck_$round.out" 2>&1 || status=$?
    tail -1 "eqcheck_$round.out"
    if [ "$status" -eq 0 ]; then
        echo "eco compare: round $round proves the patched release equal to the patched RTL"
        if [ "$round" -eq 0 ]; then
            echo '{"changed": [], "cone_cells": 0, "gates": [], "swept": []}' > patch.json
            echo "changed endpoints      0" > patch.txt
        fi
        exit 0
    fi
    if [ "$status" -ne 1 ]; then
        echo "eco compare: round $round ended with exit $status, no answer"
        exit 1
    fi
    before=$(sort -u changed.txt | wc -l)
    differences "report_$round.json" >> changed.txt
    after=$(sort -u changed.txt | wc -l)
    if [ "$after" -eq "$before" ]; then
        echo "eco compare: round $round found no new endpoint"
        exit 1
    fi
    python3 "$scripts/eco_cones.py" --released "$released" --patched "$patched" \
        --changed changed.txt --layout-netlist "$layout_netlist" "${cone_arguments[@]}" \
        --out patch.json --hybrid in/hybrid.v --report patch.txt
    strip_suffix in/hybrid.v in/candidate.v
done
echo "eco compare: no proof after $limit rounds"
exit 1
