# ------------------------------------------------------------------
# implementation.toml    Modes, paths and sources of the implementation
# ------------------------------------------------------------------

patience = 3

[files]
synth = "build/flow/results/asap7/tme/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/tme/base/$stage.odb"
gds   = "build/flow/results/asap7/tme/base/6_final.gds"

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
    ["M9", 20.760, 24.570],
    ["M9", 20.760, 30.570],
    ["M9", 20.760, 36.570],
    ["M9", 116.760, 24.570],
    ["M9", 116.760, 30.570],
    ["M9", 116.760, 36.570],
    ["M9", 212.760, 24.570],
    ["M9", 212.760, 30.570],
    ["M9", 212.760, 36.570],
    ["M9", 68.760, 72.570],
    ["M9", 68.760, 78.570],
    ["M9", 68.760, 84.570],
    ["M9", 164.760, 72.570],
    ["M9", 164.760, 78.570],
    ["M9", 164.760, 84.570],
    ["M9", 20.760, 120.570],
    ["M9", 20.760, 126.570],
    ["M9", 20.760, 132.570],
    ["M9", 116.760, 120.570],
    ["M9", 116.760, 126.570],
    ["M9", 116.760, 132.570],
    ["M9", 212.760, 120.570],
    ["M9", 212.760, 126.570],
    ["M9", 212.760, 132.570],
]
sources.VSS = [
    ["M9", 65.160, 24.570],
    ["M9", 65.160, 30.570],
    ["M9", 65.160, 36.570],
    ["M9", 161.160, 24.570],
    ["M9", 161.160, 30.570],
    ["M9", 161.160, 36.570],
    ["M9", 17.160, 72.570],
    ["M9", 17.160, 78.570],
    ["M9", 17.160, 84.570],
    ["M9", 113.160, 72.570],
    ["M9", 113.160, 78.570],
    ["M9", 113.160, 84.570],
    ["M9", 209.160, 72.570],
    ["M9", 209.160, 78.570],
    ["M9", 209.160, 84.570],
    ["M9", 65.160, 120.570],
    ["M9", 65.160, 126.570],
    ["M9", 65.160, 132.570],
    ["M9", 161.160, 120.570],
    ["M9", 161.160, 126.570],
    ["M9", 161.160, 132.570],
]
