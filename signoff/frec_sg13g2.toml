include = "signoff/frec_sg13g2.limits.toml"
design = "designs/frec_sg13g2.json"

[files]
synth = "build/sg13g2/synth/frec.v"
odb = "build/sg13g2/final/frec.odb"
gds = "build/sg13g2/final/frec.gds"

[[mode]]
name = "func"
sdc = ["constraints/sg13g2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sg13g2/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
