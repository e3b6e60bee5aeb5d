#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_compare.sh
# Changed endpoints of the patched netlist, by equivalence
# ----------------------------------------------------------------------------
#
# Usage: eco_compare.sh LAYOUT_NETLIST PATCHED OUT_DIR
# LAYOUT_NETLIST is the netlist of the released layout, PATCHED that of the
# patched RTL. ECO_LIBERTY and ECO_LEF hold the libraries, EQUIV the
# equivalence command, ECO_THREADS and ECO_WALL its threads and time limit.
#
# eqcheck lists at most the differences that one sweep finds, and stops. The
# layout's netlist is therefore patched with the cones of the endpoints found
# so far and compared again, until the patched layout netlist is proved equal
# to the patched RTL's netlist, register by register. The layout's netlist is
# used, not the released synthesis, because layout repair restructures gates
# that keep their names. Scan outputs are compared nowhere, and scan_en is
# held at 0.
set -euo pipefail

released=$(realpath "$1")
patched=$(realpath "$2")
out=$3
limit=${ECO_ROUNDS:-30}
scripts=$(pwd)/scripts
tools=$(pwd)/tools

rm -rf "$out"
mkdir -p "$out/in"
out=$(realpath "$out")
cd "$out"

# Registers keep their names, but synthesis appends a suffix for the kind of
# register it built, which can differ between the two runs
strip_suffix() {
    tclsh "$tools/drop_ports.tcl" "$1" "$2.ports" scan_out
    sed -E 's/^(\s+\S+\s+\\\S+)\$_[A-Z0-9_]+_ /\1 /' "$2.ports" > "$2"
    rm "$2.ports"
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

# Round 0 compares the layout's netlist itself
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
        --changed changed.txt "${cone_arguments[@]}" \
        --out patch.json --hybrid in/hybrid.v --report patch.txt
    strip_suffix in/hybrid.v in/candidate.v
done
echo "eco compare: no proof after $limit rounds"
exit 1
