# Plankton-DIR sign-off settings that every revision shares

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# scan ports in functional mode, at the shift mode's share of the period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 30]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 30]

# scan flops and chains are added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every functional flop for its scan twin and stitches the chains after global placement"

# register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.hs_req_toggle*", "u_ahb.hs_ahb_in_reset*", "u_regs.hs_ack_toggle*", "u_regs.hs_core_in_reset*"]
reason = "toggles and in-reset flags of the register access handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hs_addr*", "u_ahb.hs_write*", "u_ahb.hs_wdata*", "u_regs.hs_rdata*"]
reason = "held from the request toggle until the acknowledge, and read only after the synchronized toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets, released through their reset synchronizers"

# static drop, fed from the chip's bumps
# Each rail has a bump every 50 um in both directions, VSS set 12.5 um west and 25 um south of
# VDD so that each bump sits over an M9 strap of its own rail. A bump is five points along its
# strap under the 16 um pad, because the thin M9 makes a single point read about twice the drop.
[power]
mode = "func"
sources.VDD = [
  ["M9", 19.04, 30.0], ["M9", 19.04, 33.0], ["M9", 19.04, 36.0], ["M9", 19.04, 39.0], ["M9", 19.04, 42.0],
  ["M9", 69.04, 30.0], ["M9", 69.04, 33.0], ["M9", 69.04, 36.0], ["M9", 69.04, 39.0], ["M9", 69.04, 42.0],
  ["M9", 119.04, 30.0], ["M9", 119.04, 33.0], ["M9", 119.04, 36.0], ["M9", 119.04, 39.0], ["M9", 119.04, 42.0],
  ["M9", 169.04, 30.0], ["M9", 169.04, 33.0], ["M9", 169.04, 36.0], ["M9", 169.04, 39.0], ["M9", 169.04, 42.0],
  ["M9", 19.04, 80.0], ["M9", 19.04, 83.0], ["M9", 19.04, 86.0], ["M9", 19.04, 89.0], ["M9", 19.04, 92.0],
  ["M9", 69.04, 80.0], ["M9", 69.04, 83.0], ["M9", 69.04, 86.0], ["M9", 69.04, 89.0], ["M9", 69.04, 92.0],
  ["M9", 119.04, 80.0], ["M9", 119.04, 83.0], ["M9", 119.04, 86.0], ["M9", 119.04, 89.0], ["M9", 119.04, 92.0],
  ["M9", 169.04, 80.0], ["M9", 169.04, 83.0], ["M9", 169.04, 86.0], ["M9", 169.04, 89.0], ["M9", 169.04, 92.0],
  ["M9", 19.04, 130.0], ["M9", 19.04, 133.0], ["M9", 19.04, 136.0], ["M9", 19.04, 139.0], ["M9", 19.04, 142.0],
  ["M9", 69.04, 130.0], ["M9", 69.04, 133.0], ["M9", 69.04, 136.0], ["M9", 69.04, 139.0], ["M9", 69.04, 142.0],
  ["M9", 119.04, 130.0], ["M9", 119.04, 133.0], ["M9", 119.04, 136.0], ["M9", 119.04, 139.0], ["M9", 119.04, 142.0],
  ["M9", 169.04, 130.0], ["M9", 169.04, 133.0], ["M9", 169.04, 136.0], ["M9", 169.04, 139.0], ["M9", 169.04, 142.0],
]
sources.VSS = [
  ["M9", 6.54, 5.0], ["M9", 6.54, 8.0], ["M9", 6.54, 11.0], ["M9", 6.54, 14.0], ["M9", 6.54, 17.0],
  ["M9", 56.54, 5.0], ["M9", 56.54, 8.0], ["M9", 56.54, 11.0], ["M9", 56.54, 14.0], ["M9", 56.54, 17.0],
  ["M9", 106.54, 5.0], ["M9", 106.54, 8.0], ["M9", 106.54, 11.0], ["M9", 106.54, 14.0], ["M9", 106.54, 17.0],
  ["M9", 156.54, 5.0], ["M9", 156.54, 8.0], ["M9", 156.54, 11.0], ["M9", 156.54, 14.0], ["M9", 156.54, 17.0],
  ["M9", 6.54, 55.0], ["M9", 6.54, 58.0], ["M9", 6.54, 61.0], ["M9", 6.54, 64.0], ["M9", 6.54, 67.0],
  ["M9", 56.54, 55.0], ["M9", 56.54, 58.0], ["M9", 56.54, 61.0], ["M9", 56.54, 64.0], ["M9", 56.54, 67.0],
  ["M9", 106.54, 55.0], ["M9", 106.54, 58.0], ["M9", 106.54, 61.0], ["M9", 106.54, 64.0], ["M9", 106.54, 67.0],
  ["M9", 156.54, 55.0], ["M9", 156.54, 58.0], ["M9", 156.54, 61.0], ["M9", 156.54, 64.0], ["M9", 156.54, 67.0],
  ["M9", 6.54, 105.0], ["M9", 6.54, 108.0], ["M9", 6.54, 111.0], ["M9", 6.54, 114.0], ["M9", 6.54, 117.0],
  ["M9", 56.54, 105.0], ["M9", 56.54, 108.0], ["M9", 56.54, 111.0], ["M9", 56.54, 114.0], ["M9", 56.54, 117.0],
  ["M9", 106.54, 105.0], ["M9", 106.54, 108.0], ["M9", 106.54, 111.0], ["M9", 106.54, 114.0], ["M9", 106.54, 117.0],
  ["M9", 156.54, 105.0], ["M9", 156.54, 108.0], ["M9", 156.54, 111.0], ["M9", 156.54, 114.0], ["M9", 156.54, 117.0],
]

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave serves NONSEQ and SEQ alike and decodes only htrans[1], as its RTL states"

# reserved message bits
[[allow]]
what = "constant_output"
names = ["mem_data[58]", "mem_data[59]", "mem_data[60]", "mem_data[61]", "mem_data[62]", "rsp_data[22]", "rsp_data[23]", "rsp_data[24]", "rsp_data[25]", "rsp_data[26]", "rsp_data[27]", "rsp_data[28]", "rsp_data[29]", "rsp_data[30]", "rsp_data[31]", "rsp_data[32]", "rsp_data[33]", "rsp_data[34]", "rsp_data[35]", "rsp_data[36]", "rsp_data[37]", "rsp_data[38]", "rsp_data[39]", "rsp_data[40]", "rsp_data[41]", "rsp_data[42]", "rsp_data[43]", "rsp_data[44]", "rsp_data[45]", "rsp_data[46]", "rsp_data[47]", "rsp_data[48]", "rsp_data[49]", "rsp_data[50]", "rsp_data[51]", "rsp_data[52]", "rsp_data[53]", "rsp_data[54]", "snp_data[70]"]
reason = "reserved fields of the memory request (62:58), response (54:22) and snoop (70) messages, sent as 0 (interface, Message formats)"
