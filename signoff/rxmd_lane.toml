include = "signoff/rxmd_lane.limits.toml"
design = "designs/rxmd_lane.json"

[files]
synth = "build/orfs/results/asap7/rxmd_lane/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/rxmd_lane/base/6_final.odb"
gds = "build/orfs/results/asap7/rxmd_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxmd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxmd_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement"
