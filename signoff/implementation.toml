# ------------------------------------------------------------------
# implementation.toml    Modes, paths and sources of the implementation
# ------------------------------------------------------------------

patience = 3

[files]
synth = "build/flow/results/asap7/tme/$flow_variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/tme/$flow_variant/$stage.odb"
gds   = "build/flow/results/asap7/tme/$flow_variant/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tme_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tme_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/tme_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/tme_bist.sdc"]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------
# Scan ports have the shift budget in shift; in the other modes half
# a core period each side.

[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so the tester drives each reset directly"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "sampled by a two-flop synchronizer in its own domain, so both assertion and release act on a clock edge"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 test reset, an asynchronous clear of the TAP flops only"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.config_req_q*", "u_ring.config_ack_q*", "u_ring.status_req_q*", "u_ring.status_ack_q*"]
reason = "four-phase configuration and status handshakes between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.config_hold_q*", "u_ring.status_hold_q*"]
reason = "held words, loaded on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.done*", "u_mbist.status*"]
to     = ["u_tap.status_shift_q*"]
reason = "BIST status and done are captured for BIST_STATUS only while the synchronized done is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_request*", "u_mbist.done*"]
reason = "BIST request level from the TAP and BIST done back to it"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the core flops after floorplan and are stitched after placement; scan_en low gives the function"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and ring_clk"

[[allow]]
what   = "constant_output"
names  = ["dma_data[0]", "dma_data[1]", "dma_data[2]", "dma_data[3]", "dma_data[4]", "dma_data[5]",
          "dma_data[6]", "dma_data[7]", "dma_data[8]", "dma_data[9]", "dma_data[10]", "dma_data[11]",
          "dma_data[12]", "dma_data[13]", "dma_data[14]", "dma_data[15]", "dma_data[16]", "dma_data[17]",
          "dma_data[18]", "dma_data[19]", "dma_data[20]", "dma_data[21]", "dma_data[22]", "dma_data[23]",
          "dma_data[24]", "dma_data[25]", "dma_data[26]", "dma_data[27]", "dma_data[28]", "dma_data[29]",
          "dma_data[30]"]
reason = "reserved bits of the DMA write, driven as zero (interface specification, section 5)"

[[allow]]
what   = "unread_input"
names  = ["desc_data[0]", "post_data[0]"]
reason = "reserved bit of the descriptor and of the posting, ignored on input (interface specification, sections 3 and 4)"

# ------------------------------------------------------------------
# Supply feed points
# ------------------------------------------------------------------
# Written by flow/bumps.tcl (make bumps) from the floorplan: 48 um bump
# grid, VDD and VSS alternating, three points on each M9 strap under a
# 16 um pad.

[power]
sources.VDD = [
    ["M9", 13.960, 24.570],
    ["M9", 13.960, 30.570],
    ["M9", 13.960, 36.570],
    ["M9", 19.960, 24.570],
    ["M9", 19.960, 30.570],
    ["M9", 19.960, 36.570],
    ["M9", 25.960, 24.570],
    ["M9", 25.960, 30.570],
    ["M9", 25.960, 36.570],
    ["M9", 109.960, 24.570],
    ["M9", 109.960, 30.570],
    ["M9", 109.960, 36.570],
    ["M9", 115.960, 24.570],
    ["M9", 115.960, 30.570],
    ["M9", 115.960, 36.570],
    ["M9", 121.960, 24.570],
    ["M9", 121.960, 30.570],
    ["M9", 121.960, 36.570],
    ["M9", 205.960, 24.570],
    ["M9", 205.960, 30.570],
    ["M9", 205.960, 36.570],
    ["M9", 211.960, 24.570],
    ["M9", 211.960, 30.570],
    ["M9", 211.960, 36.570],
    ["M9", 217.960, 24.570],
    ["M9", 217.960, 30.570],
    ["M9", 217.960, 36.570],
    ["M9", 61.960, 72.570],
    ["M9", 61.960, 78.570],
    ["M9", 61.960, 84.570],
    ["M9", 67.960, 72.570],
    ["M9", 67.960, 78.570],
    ["M9", 67.960, 84.570],
    ["M9", 73.960, 72.570],
    ["M9", 73.960, 78.570],
    ["M9", 73.960, 84.570],
    ["M9", 157.960, 72.570],
    ["M9", 157.960, 78.570],
    ["M9", 157.960, 84.570],
    ["M9", 163.960, 72.570],
    ["M9", 163.960, 78.570],
    ["M9", 163.960, 84.570],
    ["M9", 169.960, 72.570],
    ["M9", 169.960, 78.570],
    ["M9", 169.960, 84.570],
    ["M9", 13.960, 120.570],
    ["M9", 13.960, 126.570],
    ["M9", 13.960, 132.570],
    ["M9", 19.960, 120.570],
    ["M9", 19.960, 126.570],
    ["M9", 19.960, 132.570],
    ["M9", 25.960, 120.570],
    ["M9", 25.960, 126.570],
    ["M9", 25.960, 132.570],
    ["M9", 109.960, 120.570],
    ["M9", 109.960, 126.570],
    ["M9", 109.960, 132.570],
    ["M9", 115.960, 120.570],
    ["M9", 115.960, 126.570],
    ["M9", 115.960, 132.570],
    ["M9", 121.960, 120.570],
    ["M9", 121.960, 126.570],
    ["M9", 121.960, 132.570],
    ["M9", 205.960, 120.570],
    ["M9", 205.960, 126.570],
    ["M9", 205.960, 132.570],
    ["M9", 211.960, 120.570],
    ["M9", 211.960, 126.570],
    ["M9", 211.960, 132.570],
    ["M9", 217.960, 120.570],
    ["M9", 217.960, 126.570],
    ["M9", 217.960, 132.570],
]
sources.VSS = [
    ["M9", 64.960, 24.570],
    ["M9", 64.960, 30.570],
    ["M9", 64.960, 36.570],
    ["M9", 70.960, 24.570],
    ["M9", 70.960, 30.570],
    ["M9", 70.960, 36.570],
    ["M9", 160.960, 24.570],
    ["M9", 160.960, 30.570],
    ["M9", 160.960, 36.570],
    ["M9", 166.960, 24.570],
    ["M9", 166.960, 30.570],
    ["M9", 166.960, 36.570],
    ["M9", 16.960, 72.570],
    ["M9", 16.960, 78.570],
    ["M9", 16.960, 84.570],
    ["M9", 22.960, 72.570],
    ["M9", 22.960, 78.570],
    ["M9", 22.960, 84.570],
    ["M9", 112.960, 72.570],
    ["M9", 112.960, 78.570],
    ["M9", 112.960, 84.570],
    ["M9", 118.960, 72.570],
    ["M9", 118.960, 78.570],
    ["M9", 118.960, 84.570],
    ["M9", 208.960, 72.570],
    ["M9", 208.960, 78.570],
    ["M9", 208.960, 84.570],
    ["M9", 214.960, 72.570],
    ["M9", 214.960, 78.570],
    ["M9", 214.960, 84.570],
    ["M9", 64.960, 120.570],
    ["M9", 64.960, 126.570],
    ["M9", 64.960, 132.570],
    ["M9", 70.960, 120.570],
    ["M9", 70.960, 126.570],
    ["M9", 70.960, 132.570],
    ["M9", 160.960, 120.570],
    ["M9", 160.960, 126.570],
    ["M9", 160.960, 132.570],
    ["M9", 166.960, 120.570],
    ["M9", 166.960, 126.570],
    ["M9", 166.960, 132.570],
]
