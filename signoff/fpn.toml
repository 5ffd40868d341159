include = "signoff/fpn.limits.toml"
design = "design.json"

# the trial placement or a linked netlist can stand in for the final database by -D odb=...
[vars]
odb = "build/fpn/6_final.odb"
# [power] takes the peak of the two power runs, and the other runs as a variant by -D of these three
power_run = "test=mbist_pass"
power_from = "bist_from_ns"
power_to = "bist_to_ns"

[files]
synth = "build/fpn/1_synth.v"
odb = "$odb"
gds = "build/fpn/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_model_pkg.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/sram_model_pkg.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into nine chains after global placement, while the RTL reads no scan_en and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ alike, so only htrans[1] tells a transfer from IDLE and BUSY"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["func", "bist"]
reason = "each reset asserts asynchronously and is released through the two-flop reset synchronizer of its own domain, except the weight store's copy of rst_n, which also asserts through two clk flops so that the weight macros' enables clear on a clk edge while their address, data and mask registers are not reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the pins reach every scanned flop, and the tester holds them inactive while the chains shift"

# ahb slave to the core
[[crossing]]
scheme = "synchroniser"
from = ["*start_req"]
reason = "frame start request, a level held until the core reports itself active"

[[crossing]]
scheme = "qualified"
from = ["*frame_width", "*frame_height"]
reason = "frame size, a copy loaded by START that no reset changes, captured by the core on the synchronized start request"

[[crossing]]
scheme = "synchroniser"
from = ["*wt_req"]
reason = "weight access request, one level of a four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["*wt_write", "*wt_addr", "*wt_wdata", "*wt_strb"]
reason = "weight access held stable by the AHB slave while the request is high and until the acknowledge falls"

# core to the ahb slave
[[crossing]]
scheme = "synchroniser"
from = ["*wt_ack"]
reason = "weight access acknowledge, the other level of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["*wt_rdata"]
reason = "weight read data, loaded before the acknowledge rises and held while it is high, with no reset"

[[crossing]]
scheme = "synchroniser"
from = ["*core_alive", "*core_active", "*ingress_error"]
reason = "core status levels: out of reset, frame or BIST running, and the sticky ingress error flag"

# test access port and memory BIST
[[crossing]]
scheme = "synchroniser"
from = ["*bist_req"]
reason = "BIST start request, a level held by the TAP until the synchronized acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["*bist_ack", "*bist_done"]
reason = "BIST acknowledge and done levels of the core, the acknowledge high from the request until the request has dropped and the run has ended"

[[crossing]]
scheme = "qualified"
from = ["*bist_result*"]
reason = "pass, fail and first failing address of each macro, stable while BIST done is high and copied by the TAP once the synchronized acknowledge has fallen with the synchronized done high"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# The five TopMetal2 taps of each rail land on these TopMetal1 trunk ends, three north and two
# south. They move with the outline, so they are read again from the grid whenever it changes.
sources.VDD = [["TopMetal1", 288.38, 1832.08], ["TopMetal1", 840.14, 5.0], ["TopMetal1", 1389.62, 1832.08], ["TopMetal1", 1941.38, 1832.08], ["TopMetal1", 2493.14, 5.0]]
sources.VSS = [["TopMetal1", 265.38, 1832.08], ["TopMetal1", 817.14, 5.0], ["TopMetal1", 1366.62, 1832.08], ["TopMetal1", 1918.38, 1832.08], ["TopMetal1", 2470.14, 5.0]]

# code that no input reaches
[[coverage.exclude]]
module = "mbist"
text = ["default: begin"]
reason = "the sequencer state register holds only its five declared states, so the default arm is never taken"
