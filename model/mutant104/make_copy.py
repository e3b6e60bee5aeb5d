#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_copy.py
# Formal copy of the marker aligner with properties
# ----------------------------------------------------------------------------

import sys

source = open(__file__.rsplit("/", 1)[0] + "/../../rtl/ixe_marker_aligner.sv").read()
properties = open(sys.argv[1]).read()

# Clock gates become load enables: the ICG passes a clock edge when its
# latched enable or its test enable is high, and the registers behind it
# have no other enable.
edits = [
    ("always_ff @(posedge buffer_clock[index]) begin",
     "always_ff @(posedge clk) if (buffer_load[index] || scan_en) begin"),
    ("always_ff @(posedge head_clock) begin",
     "always_ff @(posedge clk) if (head_load || scan_en) begin"),
]

# Sanity copy: the fill also takes from a last beat of 8 bytes or fewer,
# which the proof must catch
if "--short-fill" in sys.argv:
    edits.append(("assign fill = fill_ready && !next_early_marker && (!next_last || next_long);",
                  "assign fill = fill_ready && !next_early_marker;"))

for old, new in edits:
    if source.count(old) != 1:
        sys.exit(f"make_copy: '{old}' not found once")
    source = source.replace(old, new)

end = source.rstrip().rfind("endmodule")
source = source[:end] + properties + "\nendmodule\n"
sys.stdout.write(source)
