include = "signoff/fmm_engine.limits.toml"
name = "fmm_engine-revb"
design = "design.json"
patience = 4

[vars]
stage = "6_final"                        # an earlier database of both revisions, for the logic checks while routing

# Revision B keeps the frozen base netlist, so equivalence is proved against it.
[files]
synth = "build/base/1_synth.v"
odb = "build/revb/$stage.odb"
gds = "build/revb/6_final.gds"

# OUTLINE
# The outline fixed at RTL freeze: the base's core width (260.766 um) and a core height of
# 122.448 um, sized then for 55% starting utilization, with the 2.16 um margin on every side, a
# die of 265.086 x 126.768 um.
[[goal]]
figure = "die_area_um2"
max = 33604.5

# BASE LAYOUT
[frozen]
start = "build/base/$stage.odb"
keep = ["ports", "pin_order", "pins"]
except = ["leaf_done_valid", "leaf_done_ready", "leaf_done_leaf*", "irq"]
reason = "The north edge is 7.92 um lower, so the north pins keep their order, layer, shape and x and move down with it. Outline, placement and clock tree are not kept, because revision B is placed and routed again in its own outline."

[power]
# Feed points on the M9 straps at a 40 um pitch for each rail, printed by flow/power_sources.tcl
# from the revision B power grid.
sources.VDD = [
  ["M9", 22.160, 22.160],
  ["M9", 22.160, 62.160],
  ["M9", 22.160, 102.160],
  ["M9", 60.910, 22.160],
  ["M9", 60.910, 62.160],
  ["M9", 60.910, 102.160],
  ["M9", 102.710, 22.160],
  ["M9", 102.710, 62.160],
  ["M9", 102.710, 102.160],
  ["M9", 141.910, 22.160],
  ["M9", 141.910, 62.160],
  ["M9", 141.910, 102.160],
  ["M9", 183.710, 22.160],
  ["M9", 183.710, 62.160],
  ["M9", 183.710, 102.160],
  ["M9", 222.160, 22.160],
  ["M9", 222.160, 62.160],
  ["M9", 222.160, 102.160],
  ["M9", 260.710, 22.160],
  ["M9", 260.710, 62.160],
  ["M9", 260.710, 102.160],
]
sources.VSS = [
  ["M9", 20.410, 22.160],
  ["M9", 20.410, 62.160],
  ["M9", 20.410, 102.160],
  ["M9", 62.210, 22.160],
  ["M9", 62.210, 62.160],
  ["M9", 62.210, 102.160],
  ["M9", 101.410, 22.160],
  ["M9", 101.410, 62.160],
  ["M9", 101.410, 102.160],
  ["M9", 143.210, 22.160],
  ["M9", 143.210, 62.160],
  ["M9", 143.210, 102.160],
  ["M9", 182.160, 22.160],
  ["M9", 182.160, 62.160],
  ["M9", 182.160, 102.160],
  ["M9", 220.210, 22.160],
  ["M9", 220.210, 62.160],
  ["M9", 220.210, 102.160],
  ["M9", 262.160, 22.160],
  ["M9", 262.160, 62.160],
  ["M9", 262.160, 102.160],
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

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every register is a 32-bit word written whole, so the byte address and size are not decoded, and SEQ is served like NONSEQ"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 12 (SLOTS.m2p_base ends there)"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never signals an error, so HRESP is always OKAY"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request", "u_config_cdc.acknowledge", "u_status_cdc.request", "u_status_cdc.acknowledge", "core_rst_n",
        "u_config_cdc.core_out_of_reset"]
reason = "toggle request and acknowledge of the configuration and status handshakes, the core reset as the fabric sees it, and that view of the reset back into the core (synthesis merges the status crossing's copy of it into the configuration crossing's), each into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.sync_stage"]
reason = "the core reset port asserts at once and releases through a three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset.sync_stage"]
reason = "the fabric reset port asserts at once and releases through a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.held", "u_config_cdc.held_final"]
to = ["core_config", "config_final"]
reason = "the configuration word and its final flag change only with a send, which waits for an idle channel, so they hold still in either reset from the request toggle until the core loads them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.snapshot"]
to = ["busy_copy", "counter_copies", "fabric_events", "mode_copy"]
reason = "the status snapshot changes only with the acknowledge, a core reset neither clears it nor is taken as an answer, and the fabric copies it only on the synchronized acknowledge"

# EXTRA BENCH RUNS
# RECORDS past 16 bits takes about two million core cycles, too long for the bench's 40 seconds.
[[extra_bench]]
top = "fmm_engine_tb"
files = ["tb/fmm_reference_pkg.sv", "tb/fmm_engine_tb.sv"]
plusargs = ["+test=records", "+test=test_mode", "+test=leaf_done", "+test=merge_rate", "+test=pair_end_reset",
            "+test=open_batch"]
