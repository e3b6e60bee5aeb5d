#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Formal runs of mutant 104 on the marker aligner
# ----------------------------------------------------------------------------

set -e
here=$(cd "$(dirname "$0")" && pwd)
work=${1:-$here/../../build/mutant104}
rm -rf "$work"
mkdir -p "$work"
cp "$here/mutant104.sby" "$here/clock_gate_stub.sv" "$here/../../rtl/ixe_pkg.sv" "$here/../../rtl/ixe_rx_pkg.sv" "$work/"
cd "$work"

python3 "$here/make_copy.py" "$here/properties.sv" > aligner_formal.sv
python3 "$here/make_copy.py" "$here/properties.sv" --short-fill > aligner_sanity.sv

# prove and cover must pass, power_up and sanity must fail
for task in prove_induction cover power_up sanity; do
    /usr/bin/time -f "$task: %e s" sby -f mutant104.sby $task > $task.out 2>&1 || true
    grep -E "DONE|failed assertion|reached cover" $task.out | sed "s/^/$task: /"
    tail -n 1 $task.out
done
