include = "signoff/sundew_enc_eco1.limits.toml"
# The patched copy's RTL, model and bench (make eco-src)
design = "build/eco1/design.json"
related_clocks = [["clk", "clk_axi"]]

# Work folder of the flow (-D work=FOLDER); the ECO is its flow variant eco1, release 1.0 its base
[vars]
work = "build/flow"

[files]
synth = "build/eco1/src/build/flow/results/asap7/sundew_enc/base/1_2_yosys.v"
odb = "$work/results/asap7/sundew_enc/eco1/6_final.odb"
gds = "$work/results/asap7/sundew_enc/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sundew_enc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sundew_enc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
lib = "build/kit/lib/fakeram_256x128.lib"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = "build/kit/lib/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the flow after synthesis, and the ECO's new flops join them"

# Bump sites as for release 1.0 (scripts/power_sources.tcl); the outline and grid are unchanged
[power]
sources.VDD = [["M9", 46.560, 50.170], ["M9", 94.560, 50.170], ["M9", 154.560, 50.170], ["M9", 202.560, 50.170], ["M9", 250.560, 50.170], ["M9", 46.560, 100.170], ["M9", 94.560, 100.170], ["M9", 154.560, 100.170], ["M9", 202.560, 100.170], ["M9", 250.560, 100.170], ["M9", 46.560, 150.170], ["M9", 94.560, 150.170], ["M9", 154.560, 150.170], ["M9", 202.560, 150.170], ["M9", 250.560, 150.170]]
sources.VSS = [["M9", 26.560, 25.170], ["M9", 74.560, 25.170], ["M9", 122.560, 25.170], ["M9", 170.560, 25.170], ["M9", 218.560, 25.170], ["M9", 278.560, 25.170], ["M9", 26.560, 75.170], ["M9", 74.560, 75.170], ["M9", 122.560, 75.170], ["M9", 170.560, 75.170], ["M9", 218.560, 75.170], ["M9", 278.560, 75.170], ["M9", 26.560, 125.170], ["M9", 74.560, 125.170], ["M9", 122.560, 125.170], ["M9", 170.560, 125.170], ["M9", 218.560, 125.170], ["M9", 278.560, 125.170], ["M9", 26.560, 175.170], ["M9", 74.560, 175.170], ["M9", 122.560, 175.170], ["M9", 170.560, 175.170], ["M9", 218.560, 175.170], ["M9", 278.560, 175.170]]

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, both with bit 0 low"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is not decoded"

# Against release 1.0's routed database
[frozen]
start = "$work/results/asap7/sundew_enc/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# Fill is not compared: on the database before routing, with every filler taken out, placement
# found only the four changes listed here (signoff run --only frozen, run record eco1).
# A '*' stands for the brackets of a flattened name, which the database escapes
except = ["u_plan/set_df*", "*entry_plan*175*", "*kept_q*96*", "u_scheduler/issue_fields_q*129*",
  "u_scheduler/ident_check*", "u_header_build/fields_q*279*",
  "u_header_build/_17337_", "u_scheduler/place12040", "u_scheduler/place12183", "u_scheduler/place12184"]
reason = "the 43 new flops of eco/registers.txt are new sinks of the clock nets of their neighbours; the inverter u_header_build/_17337_ lost its loads to the identification copy and was swept; setup repair resized the buffers place12040, place12183 and place12184, and legalisation moved them by 0.05 to 0.59 um"

# The ECO's own targets, from the listed change: 43 new flops and 254 logic cells of the patch
# (eco/eco1_logic.v mapped, one copy a site, with the 16 inverters of the identification copy),
# room for the repairs' buffers, the buffers that the moved loads leave behind, and the nets of
# all of these. A start cell moves only when repair resizes it.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cells_moved"
max = 100

# Nets rerouted: the 1,420 start nets whose pins the edits change, with room for the nets of the
# repairs' buffers
[[goal]]
figure = "nets_rerouted"
max = 1500
