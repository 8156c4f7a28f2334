# Stitchbird-SSM partition
include = "signoff/ssm_part.limits.toml"
design = "designs/ssm_part.json"

[files]
synth = "build/flow/ssm_part/1_synth.v"
odb = "build/flow/ssm_part/6_final.odb"
gds = "build/flow/ssm_part/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/ssm_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssm_part/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ssm_part/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flip-flops by scan flip-flops and stitches the chains after synthesis"
