#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_compare.sh
# Changed endpoints of the patched netlist and proof of the spare-cell patch
# ----------------------------------------------------------------------------
#
# Usage: eco_compare.sh LAYOUT_NETLIST PATCHED OUT_DIR
# LAYOUT_NETLIST is the netlist of the released layout, PATCHED that of the
# patched RTL. ECO_LIBERTY holds the libraries, EQUIV the
# equivalence command, ECO_THREADS and ECO_WALL its threads and time limit.
#
# ECO_PATCH_NETLIST is eco/patch.sv mapped onto the spare cells' types,
# ECO_CELLS says whether its gates become new cells (new) or spares (spare),
# ECO_PATCH_PINS its table of layout pins, ECO_SPARE_CELLS the spare cells'
# masters. The layout's netlist is used, not the released synthesis, because
# layout repair restructures gates that keep their names. Scan outputs are
# compared nowhere, and scan_en is held at 0.
set -euo pipefail

released=$(realpath "$1")
patched=$(realpath "$2")
out=$3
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
python3 "$scripts/eco_gate_names.py" --released "$released" --patched in/patched.v

liberty_list=$(echo $ECO_LIBERTY | sed 's/ /, /g')
new_cells=
if [ "${ECO_CELLS:-spare}" = new ]; then
    new_cells=--new-cells
fi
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

# Round 0 compares the layout's netlist itself and finds the changed
# endpoints. The patch, mapped onto spare cell types, must drive each of them,
# and round 1 must prove the layout's netlist with the patch equal to the
# patched RTL's netlist. The patch is written by hand, so there is no third
# round: a failed proof means that the patch is wrong.
strip_suffix "$released" in/candidate.v
: > changed.txt
for round in 0 1; do
    # Registers that the patch adds have no partner in the released layout,
    # so round 0 cannot list the changed endpoints. Round 1 still decides.
    if [ "$round" -eq 0 ] && grep -q '^register' "$ECO_PATCH_PINS"; then
        echo "eco compare: round 0 skipped, since the patch adds registers; round 1 proves the patch"
        python3 "$scripts/eco_rectify.py" --released "$released" --patch "$ECO_PATCH_NETLIST" \
            --pins "$ECO_PATCH_PINS" --changed changed.txt --spare-cells $ECO_SPARE_CELLS $new_cells \
            --out patch.json --hybrid in/hybrid.v --report patch.txt
        strip_suffix in/hybrid.v in/candidate.v
        continue
    fi
    job "$round"
    status=0
    $EQUIV --config "job_$round.yaml" > "eqcheck_$round.out" 2>&1 || status=$?
    tail -1 "eqcheck_$round.out"
    if [ "$status" -eq 0 ]; then
        if [ "$round" -eq 0 ]; then
            echo "eco compare: the layout already equals the patched RTL"
            exit 1
        fi
        echo "eco compare: round $round proves the patched release equal to the patched RTL"
        exit 0
    fi
    if [ "$status" -ne 1 ]; then
        echo "eco compare: round $round ended with exit $status, no answer"
        exit 1
    fi
    if [ "$round" -eq 1 ]; then
        echo "eco compare: round 1 finds the patched release different from the patched RTL"
        differences "report_1.json" | sed 's/^/eco compare: differs at /'
        exit 1
    fi
    differences "report_$round.json" >> changed.txt
    python3 "$scripts/eco_rectify.py" --released "$released" --patch "$ECO_PATCH_NETLIST" \
        --pins "$ECO_PATCH_PINS" --changed changed.txt --spare-cells $ECO_SPARE_CELLS $new_cells \
        --out patch.json --hybrid in/hybrid.v --report patch.txt
    strip_suffix in/hybrid.v in/candidate.v
done
