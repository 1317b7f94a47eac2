include = "signoff/pe_partition.limits.toml"
design = "designs/pe_partition.json"

[files]
synth = "build/pe_partition/results/asap7/pe_partition/base/1_2_yosys.v"
odb = "build/pe_partition/results/asap7/pe_partition/base/6_final.odb"
gds = "build/pe_partition/results/asap7/pe_partition/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pe_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pe_partition/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after synthesis and the chains stitched after global placement"

[[timing.port]]
name = "*"
input_pct = [2.3, 35]         # the SDC's 20 ps minimum is the top's fastest clock-to-output
output_pct = [0, 35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
