include = "signoff/engine_common.toml"

[vars]
design = "design.json"
netlist = "build/flow/synth.v"
flow = "build/eco"                 # the kit-update ECO's stage folder

# UPDATED KIT
# make kit derives these from the installed platform: banned cells marked
# dont_use, and wire capacitance raised on M1 to M7.
[[corner]]
name = "SS"
lib = ["build/kit/lib/*_SS_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit/lib/*_TT_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit/lib/*_FF_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[frozen]
# On route-11 the repair resized fanout2406 (BUFx5 to BUFx6f) in its first pass, and _112313_
# (INVx1 to INVx2), fanout1521, fanout1523 and fanout1762 (BUFx6f to BUFx12f) in its second, and
# legalization moved each of them (eco_moved_cells.txt in reports and reports/eco_2). No other
# cell moved. Fill cells, removed before the repair and inserted again after it, match no change.
start = "build/flow/final.odb"
keep = ["pins", "pin_order", "outline", "logic", "placement"]
except = ["_112313_", "fanout1521", "fanout1523", "fanout1762", "fanout2406"]
reason = "resized by the ECO's repair and moved by legalization within their rows"
