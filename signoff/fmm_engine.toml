include = "signoff/fmm_engine.limits.toml"
name = "fmm_engine-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"
stage = "6_final"                        # an earlier database, for the logic checks while routing

[files]
synth = "build/$variant/1_synth.v"
odb = "build/$variant/$stage.odb"
gds = "build/$variant/6_final.gds"

[power]
# Feed points on the M9 straps at a 40 um pitch for each rail, printed by flow/power_sources.tcl
# from the base power grid.
sources.VDD = [
  ["M9", 19.560, 22.160],
  ["M9", 19.560, 62.160],
  ["M9", 19.560, 102.160],
  ["M9", 62.160, 22.160],
  ["M9", 62.160, 62.160],
  ["M9", 62.160, 102.160],
  ["M9", 104.560, 22.160],
  ["M9", 104.560, 62.160],
  ["M9", 104.560, 102.160],
  ["M9", 138.360, 22.160],
  ["M9", 138.360, 62.160],
  ["M9", 138.360, 102.160],
  ["M9", 181.560, 22.160],
  ["M9", 181.560, 62.160],
  ["M9", 181.560, 102.160],
  ["M9", 223.360, 22.160],
  ["M9", 223.360, 62.160],
  ["M9", 223.360, 102.160],
  ["M9", 257.160, 22.160],
  ["M9", 257.160, 62.160],
  ["M9", 257.160, 102.160],
]
sources.VSS = [
  ["M9", 25.760, 22.160],
  ["M9", 25.760, 62.160],
  ["M9", 25.760, 102.160],
  ["M9", 59.560, 22.160],
  ["M9", 59.560, 62.160],
  ["M9", 59.560, 102.160],
  ["M9", 102.160, 22.160],
  ["M9", 102.160, 62.160],
  ["M9", 102.160, 102.160],
  ["M9", 144.560, 22.160],
  ["M9", 144.560, 62.160],
  ["M9", 144.560, 102.160],
  ["M9", 178.360, 22.160],
  ["M9", 178.360, 62.160],
  ["M9", 178.360, 102.160],
  ["M9", 221.560, 22.160],
  ["M9", 221.560, 62.160],
  ["M9", 221.560, 102.160],
  ["M9", 253.960, 22.160],
  ["M9", 253.960, 62.160],
  ["M9", 253.960, 102.160],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# scan flops and chains are put in by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "AHB-Lite signals that a slave with single 32-bit registers and no protection needs no part of"
