include = "signoff/frec_asap7.limits.toml"
design = "designs/frec_asap7.json"

[files]
synth = "build/asap7/synth/frec.v"
odb = "build/asap7/final/frec.odb"
gds = "build/asap7/final/frec.gds"

[[mode]]
name = "func"
sdc = ["constraints/asap7/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
