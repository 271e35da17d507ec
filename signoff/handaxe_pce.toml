include = "signoff/handaxe_pce.limits.toml"
design = "design.json"
patience = 4
# cfg_clk is core_clk divided by two outside the block, with aligned edges, and is timed with it
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/flow/results/asap7/handaxe_pce/base/1_2_yosys.v"
odb = "build/flow/results/asap7/handaxe_pce/base/6_final.odb"
gds = "build/flow/results/asap7/handaxe_pce/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/handaxe_pce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/handaxe_pce_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/handaxe_pce_capture.sdc"]

# Feed points where the top's M8 straps would cross the M7 supply groups: VDD straps every 40 um from y = 20 um and
# VSS straps between them, on the fourth wire of each group
[power]
sources.VDD = [
  ["M7", 8.080, 20.0], ["M7", 8.080, 60.0], ["M7", 8.080, 100.0], ["M7", 8.080, 140.0], ["M7", 8.080, 180.0],
  ["M7", 28.048, 20.0], ["M7", 28.048, 60.0], ["M7", 28.048, 100.0], ["M7", 28.048, 140.0], ["M7", 28.048, 180.0],
  ["M7", 48.016, 20.0], ["M7", 48.016, 60.0], ["M7", 48.016, 100.0], ["M7", 48.016, 140.0], ["M7", 48.016, 180.0],
  ["M7", 67.984, 20.0], ["M7", 67.984, 60.0], ["M7", 67.984, 100.0], ["M7", 67.984, 140.0], ["M7", 67.984, 180.0],
  ["M7", 87.952, 20.0], ["M7", 87.952, 60.0], ["M7", 87.952, 100.0], ["M7", 87.952, 140.0], ["M7", 87.952, 180.0],
  ["M7", 107.920, 20.0], ["M7", 107.920, 60.0], ["M7", 107.920, 100.0], ["M7", 107.920, 140.0], ["M7", 107.920, 180.0],
  ["M7", 128.080, 20.0], ["M7", 128.080, 60.0], ["M7", 128.080, 100.0], ["M7", 128.080, 140.0], ["M7", 128.080, 180.0],
  ["M7", 148.048, 20.0], ["M7", 148.048, 60.0], ["M7", 148.048, 100.0], ["M7", 148.048, 140.0], ["M7", 148.048, 180.0],
  ["M7", 168.016, 20.0], ["M7", 168.016, 60.0], ["M7", 168.016, 100.0], ["M7", 168.016, 140.0], ["M7", 168.016, 180.0],
]
sources.VSS = [
  ["M7", 18.064, 40.0], ["M7", 18.064, 80.0], ["M7", 18.064, 120.0], ["M7", 18.064, 160.0], ["M7", 18.064, 200.0],
  ["M7", 38.032, 40.0], ["M7", 38.032, 80.0], ["M7", 38.032, 120.0], ["M7", 38.032, 160.0], ["M7", 38.032, 200.0],
  ["M7", 58.000, 40.0], ["M7", 58.000, 80.0], ["M7", 58.000, 120.0], ["M7", 58.000, 160.0], ["M7", 58.000, 200.0],
  ["M7", 77.968, 40.0], ["M7", 77.968, 80.0], ["M7", 77.968, 120.0], ["M7", 77.968, 160.0], ["M7", 77.968, 200.0],
  ["M7", 97.936, 40.0], ["M7", 97.936, 80.0], ["M7", 97.936, 120.0], ["M7", 97.936, 160.0], ["M7", 97.936, 200.0],
  ["M7", 118.096, 40.0], ["M7", 118.096, 80.0], ["M7", 118.096, 120.0], ["M7", 118.096, 160.0], ["M7", 118.096, 200.0],
  ["M7", 138.064, 40.0], ["M7", 138.064, 80.0], ["M7", 138.064, 120.0], ["M7", 138.064, 160.0], ["M7", 138.064, 200.0],
  ["M7", 158.032, 40.0], ["M7", 158.032, 80.0], ["M7", 158.032, 120.0], ["M7", 158.032, 160.0], ["M7", 158.032, 200.0],
]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access completes with OKAY"

[[allow]]
what = "constant_output"
names = ["bisnp_size[4]"]
reason = "regions are capped at 16 pages, so the size exponent k never exceeds 11"

[[allow]]
what = "constant_output"
names = ["bisnp_tag[5]"]
reason = "at TRACKER_DEPTH 24 the region entry index stays below 32; the port keeps six entry bits for depths up to 48"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so byte address bits 1 to 0 are ignored"

# Test modes first: they take every crossing of their mode that they name

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["*"]
reason = "in capture the cfg flops run on scan_clk and the core and mc flops on their controllers' pulse pairs; the tester masks every capture across two clocks, and the resets are held by the tester"

[[crossing]]
scheme = "other"
to = ["scan_out"]
from = ["*"]
reason = "scan_out is read by the tester only while shifting, when each chain runs on scan_clk alone"

# Functional mode

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_q"]
reason = "asserted asynchronously, released through the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["mc_rst_n"]
to = ["u_mc_reset_sync.stage_q"]
reason = "asserted asynchronously, released through the mc_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage_q"]
reason = "asserted asynchronously, released through the cfg_clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bank_queues.write_gray", "u_bank_queues.read_gray", "u_bank_queues.read_binary"]
reason = "bank queue write and read pointers cross in Gray code through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tag_fifo.write_gray"]
stages = 3
reason = "the executed-tag FIFO's write pointer crosses in Gray code through a three-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.timer_request", "u_issue.timer_acknowledge"]
reason = "four-phase handshake for the timer words"

[[crossing]]
scheme = "synchroniser"
from = ["u_issue.mc_ready", "mc_in_reset_q", "core_in_reset_q"]
reason = "readiness and peer-reset flags, held for many cycles"

[[crossing]]
scheme = "qualified"
from = ["u_tag_fifo.word"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.timer_word"]
reason = "timer words, held from the request until the synchronized acknowledge and loaded on the synchronized request"
