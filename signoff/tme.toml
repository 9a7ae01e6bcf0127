# Tag-matching engine sign-off

include = "signoff/tme.limits.toml"
design = "design.json"

[files]
synth = "build/tme/synth.v"
def = "build/tme/full/final.def"
gds = "build/tme/full/final.gds"

# Release 2.0 is a new layout of every layer in release 1.2's outline and pins, so no earlier layout is held
# frozen; the pins are checked against release 1.2's abstract by the project's own pin check.

# Supply feed points of the NIC's bump array
# Each rail's bumps stand on a 50 um square grid, the two rails offset by 25 um in both axes. A bump
# feeds the three M9 straps of its rail under its 16 um pad, each at three points 6 um apart.
[power]
sources.VDD = [
  ["M9", 5.960, 6.500], ["M9", 5.960, 12.500], ["M9", 5.960, 18.500], ["M9", 11.560, 6.500], ["M9", 11.560, 12.500], ["M9", 11.560, 18.500], ["M9", 17.160, 6.500], ["M9", 17.160, 12.500], ["M9", 17.160, 18.500],
  ["M9", 56.360, 6.500], ["M9", 56.360, 12.500], ["M9", 56.360, 18.500], ["M9", 61.960, 6.500], ["M9", 61.960, 12.500], ["M9", 61.960, 18.500], ["M9", 67.560, 6.500], ["M9", 67.560, 12.500], ["M9", 67.560, 18.500],
  ["M9", 106.760, 6.500], ["M9", 106.760, 12.500], ["M9", 106.760, 18.500], ["M9", 112.360, 6.500], ["M9", 112.360, 12.500], ["M9", 112.360, 18.500], ["M9", 117.960, 6.500], ["M9", 117.960, 12.500], ["M9", 117.960, 18.500],
  ["M9", 5.960, 56.500], ["M9", 5.960, 62.500], ["M9", 5.960, 68.500], ["M9", 11.560, 56.500], ["M9", 11.560, 62.500], ["M9", 11.560, 68.500], ["M9", 17.160, 56.500], ["M9", 17.160, 62.500], ["M9", 17.160, 68.500],
  ["M9", 56.360, 56.500], ["M9", 56.360, 62.500], ["M9", 56.360, 68.500], ["M9", 61.960, 56.500], ["M9", 61.960, 62.500], ["M9", 61.960, 68.500], ["M9", 67.560, 56.500], ["M9", 67.560, 62.500], ["M9", 67.560, 68.500],
  ["M9", 106.760, 56.500], ["M9", 106.760, 62.500], ["M9", 106.760, 68.500], ["M9", 112.360, 56.500], ["M9", 112.360, 62.500], ["M9", 112.360, 68.500], ["M9", 117.960, 56.500], ["M9", 117.960, 62.500], ["M9", 117.960, 68.500],
  ["M9", 5.960, 106.500], ["M9", 5.960, 112.500], ["M9", 5.960, 118.500], ["M9", 11.560, 106.500], ["M9", 11.560, 112.500], ["M9", 11.560, 118.500], ["M9", 17.160, 106.500], ["M9", 17.160, 112.500], ["M9", 17.160, 118.500],
  ["M9", 56.360, 106.500], ["M9", 56.360, 112.500], ["M9", 56.360, 118.500], ["M9", 61.960, 106.500], ["M9", 61.960, 112.500], ["M9", 61.960, 118.500], ["M9", 67.560, 106.500], ["M9", 67.560, 112.500], ["M9", 67.560, 118.500],
  ["M9", 106.760, 106.500], ["M9", 106.760, 112.500], ["M9", 106.760, 118.500], ["M9", 112.360, 106.500], ["M9", 112.360, 112.500], ["M9", 112.360, 118.500], ["M9", 117.960, 106.500], ["M9", 117.960, 112.500], ["M9", 117.960, 118.500],
  ["M9", 5.960, 156.500], ["M9", 5.960, 162.500], ["M9", 5.960, 168.500], ["M9", 11.560, 156.500], ["M9", 11.560, 162.500], ["M9", 11.560, 168.500], ["M9", 17.160, 156.500], ["M9", 17.160, 162.500], ["M9", 17.160, 168.500],
  ["M9", 56.360, 156.500], ["M9", 56.360, 162.500], ["M9", 56.360, 168.500], ["M9", 61.960, 156.500], ["M9", 61.960, 162.500], ["M9", 61.960, 168.500], ["M9", 67.560, 156.500], ["M9", 67.560, 162.500], ["M9", 67.560, 168.500],
  ["M9", 106.760, 156.500], ["M9", 106.760, 162.500], ["M9", 106.760, 168.500], ["M9", 112.360, 156.500], ["M9", 112.360, 162.500], ["M9", 112.360, 168.500], ["M9", 117.960, 156.500], ["M9", 117.960, 162.500], ["M9", 117.960, 168.500],
]
sources.VSS = [
  ["M9", 31.160, 31.500], ["M9", 31.160, 37.500], ["M9", 31.160, 43.500], ["M9", 36.760, 31.500], ["M9", 36.760, 37.500], ["M9", 36.760, 43.500], ["M9", 42.360, 31.500], ["M9", 42.360, 37.500], ["M9", 42.360, 43.500],
  ["M9", 81.560, 31.500], ["M9", 81.560, 37.500], ["M9", 81.560, 43.500], ["M9", 87.160, 31.500], ["M9", 87.160, 37.500], ["M9", 87.160, 43.500], ["M9", 92.760, 31.500], ["M9", 92.760, 37.500], ["M9", 92.760, 43.500],
  ["M9", 31.160, 81.500], ["M9", 31.160, 87.500], ["M9", 31.160, 93.500], ["M9", 36.760, 81.500], ["M9", 36.760, 87.500], ["M9", 36.760, 93.500], ["M9", 42.360, 81.500], ["M9", 42.360, 87.500], ["M9", 42.360, 93.500],
  ["M9", 81.560, 81.500], ["M9", 81.560, 87.500], ["M9", 81.560, 93.500], ["M9", 87.160, 81.500], ["M9", 87.160, 87.500], ["M9", 87.160, 93.500], ["M9", 92.760, 81.500], ["M9", 92.760, 87.500], ["M9", 92.760, 93.500],
  ["M9", 31.160, 131.500], ["M9", 31.160, 137.500], ["M9", 31.160, 143.500], ["M9", 36.760, 131.500], ["M9", 36.760, 137.500], ["M9", 36.760, 143.500], ["M9", 42.360, 131.500], ["M9", 42.360, 137.500], ["M9", 42.360, 143.500],
  ["M9", 81.560, 131.500], ["M9", 81.560, 137.500], ["M9", 81.560, 143.500], ["M9", 87.160, 131.500], ["M9", 87.160, 137.500], ["M9", 87.160, 143.500], ["M9", 92.760, 131.500], ["M9", 92.760, 137.500], ["M9", 92.760, 143.500],
  ["M9", 31.160, 181.500], ["M9", 31.160, 187.500], ["M9", 31.160, 193.500], ["M9", 36.760, 181.500], ["M9", 36.760, 187.500], ["M9", 36.760, 193.500], ["M9", 42.360, 181.500], ["M9", 42.360, 187.500], ["M9", 42.360, 193.500],
  ["M9", 81.560, 181.500], ["M9", 81.560, 187.500], ["M9", 81.560, 193.500], ["M9", 87.160, 181.500], ["M9", 87.160, 187.500], ["M9", 87.160, 193.500], ["M9", 92.760, 181.500], ["M9", 92.760, 187.500], ["M9", 92.760, 193.500],
]

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SRAM macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Resets
# The capture mode needs no entry: the patterns drive both resets in step with clk, and that mode times them as
# clocked inputs, so they cross no domain there.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asserted without a clock and reach only the data input of the first stage of their two-flop synchronizers"

# Ports that the interface leaves unused
[[allow]]
what = "unread_input"
names = [
  "arr_data[96]", "arr_data[97]", "arr_data[98]", "arr_data[99]", "arr_data[100]", "arr_data[101]", "arr_data[102]", "arr_data[103]",
  "arr_data[104]", "arr_data[105]", "arr_data[106]", "arr_data[107]", "arr_data[108]", "arr_data[109]", "arr_data[110]", "arr_data[111]",
  "arr_data[112]", "arr_data[113]", "arr_data[114]", "arr_data[115]", "arr_data[116]", "arr_data[117]", "arr_data[118]", "arr_data[119]",
  "arr_data[120]", "arr_data[121]", "arr_data[122]", "arr_data[123]", "arr_data[124]", "arr_data[125]", "arr_data[126]", "arr_data[127]",
  "post_data[82]", "post_data[83]", "post_data[84]", "post_data[85]", "post_data[86]", "post_data[87]", "post_data[88]", "post_data[89]",
  "post_data[90]", "post_data[91]", "post_data[92]", "post_data[93]", "post_data[94]", "post_data[95]", "post_data[96]", "post_data[97]",
  "post_data[98]", "post_data[99]", "post_data[100]", "post_data[101]", "post_data[102]", "post_data[103]", "post_data[104]", "post_data[105]",
  "post_data[106]", "post_data[107]", "post_data[108]", "post_data[109]", "post_data[110]", "post_data[111]", "post_data[112]", "post_data[113]",
  "post_data[114]", "post_data[115]", "post_data[116]", "post_data[117]", "post_data[118]", "post_data[119]", "post_data[120]", "post_data[121]",
  "post_data[122]", "post_data[123]", "post_data[124]", "post_data[125]", "post_data[126]", "post_data[127]",
  "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb",
]
reason = "reserved bits of the arrival and post words, and the AXI byte address bits and write strobes, are ignored (Tag-matching engine interface, sections Field layouts and Registers)"

[[allow]]
what = "constant_output"
names = [
  "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]",
  "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]",
]
reason = "bits 63 to 52 of the result word are zero (Tag-matching engine interface, section Field layouts)"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement, so the RTL leaves the scan inputs unread and ties the scan outputs low"
