# ----------------------------------------------------------------------------
# guadiana_ixe_common.toml
# Sign-off entries shared by both speed grades
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["views/sram/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["views/sram/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["views/sram/fakeram7_64x256.v"]

[[macro]]
name  = "vt_sensor"
lef   = "views/vt_sensor/vt_sensor.lef"
lib   = { slow = "views/vt_sensor/vt_sensor_ss.lib", typical = "views/vt_sensor/vt_sensor_tt.lib", fast = "views/vt_sensor/vt_sensor_ff.lib" }
model = ["views/vt_sensor/vt_sensor_stimulus.sv", "views/vt_sensor/vt_sensor.v"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# make views writes them, and make signoff builds them before this run
[[rebuilt]]
committed = "views/guadiana_ixe/guadiana_ixe.lef"
built     = "build/guadiana_ixe/views/guadiana_ixe.lef"

[[rebuilt]]
committed = "views/guadiana_ixe/guadiana_ixe_*.lib"
built     = "build/guadiana_ixe/views/guadiana_ixe_*.lib"

# ----------------------------------------------------------------------------
# Scan and crossings
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan registers are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset input, sampled by the three-register reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["shift"]
reason = "the reset synchronizer is not in the chains, so shift leaves its structure as in func"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "cmd_data[64]", "cmd_data[65]", "cmd_data[66]", "cmd_data[67]",
    "cmd_data[68]", "cmd_data[69]", "cmd_data[70]", "cmd_data[71]",
    "cmd_data[72]", "cmd_data[73]", "cmd_data[74]", "cmd_data[75]",
    "cmd_data[76]", "cmd_data[77]", "cmd_data[78]", "cmd_data[79]",
    "cmd_data[80]", "cmd_data[81]", "cmd_data[82]", "cmd_data[83]",
    "cmd_data[84]", "cmd_data[85]", "cmd_data[86]", "cmd_data[87]",
    "cmd_data[88]", "cmd_data[89]", "cmd_data[90]", "cmd_data[91]",
    "cmd_data[92]", "cmd_data[93]", "cmd_data[94]", "cmd_data[95]",
    "cmd_data[96]", "cmd_data[97]", "cmd_data[98]", "cmd_data[99]",
    "cmd_data[100]", "cmd_data[101]", "cmd_data[102]", "cmd_data[103]",
    "cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]",
    "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]",
    "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]",
    "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]",
    "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]",
    "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]",
]
reason = "cmd_data[127:64] is reserved and must be 0 (interface, section 7)"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide and reg_addr[1:0] is ignored (interface, section 10.1)"

[[allow]]
what   = "constant_output"
names  = ["cpl_data[127]"]
reason = "completion kinds stop at 7, so bit 127 of every entry is 0 (interface, section 8.1)"

[[allow]]
what   = "constant_output"
names  = ["txf_data[31]"]
reason = "every issued ITT has ITT[31] = 0 (interface, section 5.1)"

# ----------------------------------------------------------------------------
# Bench with the checks bound into the units
# ----------------------------------------------------------------------------

# The design's own bench may not reach inside the engine, so the checks of
# tb/ixe_tb_checks.sv and tb/ixe_restore_checks.sv run in a second bench of
# the same runs.
[[extra_bench]]
top      = "guadiana_ixe_tb"
files    = [
    "views/cells/ICGx1_ASAP7_75t_L.v",
    "views/cells/BUFx4_ASAP7_75t_L.v",
    "tb/ixe_tb_pkg.sv",
    "tb/ixe_tb_checks.sv",
    "tb/ixe_restore_checks.sv",
    "tb/guadiana_ixe_tb.sv",
]
plusargs = [
    "+test=workload",
    "+test=min_pdu",
    "+test=latency",
    "+test=resync",
    "+test=errors",
    "+test=backpressure",
    "+test=commands",
    "+test=reset",
    "+test=reset_pulse",
    "+test=registers",
    "+test=random +seed=1",
    "+test=random +seed=2",
]
timescale = "1ns/1ps"

# Completion order and latency of PDUs with data through the staging bypass
[[extra_bench]]
top      = "ixe_latency_tb"
files    = [
    "views/cells/ICGx1_ASAP7_75t_L.v",
    "views/cells/BUFx4_ASAP7_75t_L.v",
    "tb/ixe_tb_pkg.sv",
    "tb/ixe_latency_pkg.sv",
    "tb/ixe_latency_tb.sv",
]
plusargs = [
    "+test=latency_both",
    "+test=control_latency",
    "+test=bypass_toggle",
    "+test=bypass_toggle +seed=2",
    "+test=held_last",
    "+test=digest_bypass",
    "+test=resync_behind",
    "+test=reset_bypass",
    "+test=spacing",
]
timescale = "1ns/1ps"

# Held cmd_sn writes against retires, table reads, table writes and resets on
# their own connection, and stale status PDUs with a bad data digest. The
# probe is bound into the sequence unit and bounds the wait of a held write. A
# flat netlist has no such unit, so there the held runs take the order of each
# trial from its outcome.
[[extra_bench]]
top      = "ixe_eco_tb"
files    = [
    "views/cells/ICGx1_ASAP7_75t_L.v",
    "views/cells/BUFx4_ASAP7_75t_L.v",
    "tb/ixe_tb_pkg.sv",
    "tb/ixe_eco_pkg.sv",
    "tb/ixe_eco_probe.sv",
    "tb/ixe_eco_tb.sv",
]
plusargs = [
    "+test=held_table",
    "+test=held_retire",
    "+test=stale_digest",
    "+test=held_read",
    "+test=held_reset",
    "+test=same_conn",
    "+test=both_digests",
    "+test=digest_neighbours",
]
timescale = "1ns/1ps"

# Digest errors on PDUs back to back at the receive port, the parser's hold
# queue at its fullest, and completion staging at its fullest behind a held
# cpl_ port
[[extra_bench]]
top      = "ixe_digest_tb"
files    = [
    "views/cells/ICGx1_ASAP7_75t_L.v",
    "views/cells/BUFx4_ASAP7_75t_L.v",
    "tb/ixe_tb_pkg.sv",
    "tb/ixe_digest_pkg.sv",
    "tb/ixe_digest_tb.sv",
]
plusargs = [
    "+test=data_then_header",
    "+test=header_then_data",
    "+test=hold_full",
    "+test=staging_full",
]
timescale = "1ns/1ps"

# Framed bursts whose length differs from their PDU's after a whole header,
# with the restore checks bound into the task unit
[[extra_bench]]
top      = "ixe_framing_tb"
files    = [
    "views/cells/ICGx1_ASAP7_75t_L.v",
    "views/cells/BUFx4_ASAP7_75t_L.v",
    "tb/ixe_tb_pkg.sv",
    "tb/ixe_framing_pkg.sv",
    "tb/ixe_restore_checks.sv",
    "tb/ixe_framing_tb.sv",
]
plusargs = [
    "+test=id",
    "+test=data_in",
    "+test=data_in_status",
    "+test=sense",
    "+test=control",
    "+test=long",
    "+test=flags",
    "+test=neighbours",
    "+test=closest",
    "+test=reuse",
    "+test=late_write",
]
timescale = "1ns/1ps"

# Data and sense segments past 8 KB, control PDUs with long headers, also
# dropped after the header, PDUs that end on a beat edge in longer bursts,
# short PDUs behind a removed marker, control PDUs back to back, latency of
# header-only PDUs, cut control and NOP-In bursts before whole control PDUs,
# pauses behind a marker beat, a resync report behind a held cpl_ port (at
# depth 4 in make depth-bench), latency and failures of control PDUs with
# long headers, and the response codes of SCSI Responses in their RESPONSE
# entries
[[extra_bench]]
top      = "ixe_receive_tb"
files    = [
    "views/cells/ICGx1_ASAP7_75t_L.v",
    "views/cells/BUFx4_ASAP7_75t_L.v",
    "tb/ixe_tb_pkg.sv",
    "tb/ixe_receive_pkg.sv",
    "tb/ixe_receive_tb.sv",
]
plusargs = [
    "+test=long_payload",
    "+test=long_ahs",
    "+test=edge_header",
    "+test=marker_latency",
    "+test=control_rate",
    "+test=header_latency",
    "+test=cut_control",
    "+test=marker_pause",
    "+test=resync_hold",
    "+test=control_header_latency",
    "+test=response_codes",
]
timescale = "1ns/1ps"
