# ----------------------------------------------------------------------------
# guadiana_ixe.toml
# Sign-off configuration of the exchange engine
# ----------------------------------------------------------------------------

include = "signoff/guadiana_ixe.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/guadiana_ixe/synth/guadiana_ixe.v"
def   = "build/guadiana_ixe/layout/final.def"
gds   = "build/guadiana_ixe/layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/guadiana_ixe.sdc"]
vars = { IXE_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/guadiana_ixe.sdc"]
vars = { IXE_MODE = "shift" }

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
