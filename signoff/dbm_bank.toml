# Deming-BM bank partition: sign-off configuration
include = "signoff/dbm_bank.limits.toml"
design = "designs/dbm_bank.json"

[files]
synth = "build/dbm_bank/synth/netlist.v"

[[mode]]
name = "func"
sdc = ["constraints/dbm_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbm_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# The bank is tested where it stands, so the top's descriptor SRAMs need their model too.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
