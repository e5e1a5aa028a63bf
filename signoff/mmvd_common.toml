# Port budgets, macros, scan, allowed ports and crossings of every revision

# Scan ports in functional mode. They carry no data while scan_en is low, and keep the core port budget
# rather than a false path, so that no port goes untimed. Each chain starts and ends on the flip-flops
# beside its pins, which meets it; chain 15 is on ring_clk, whose 4 ns bound lies within this entry.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Macros, with our own models: the kit's 256x64 model ORs a write into the old word,
# and the 128x64 ships an empty stub.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after a first global placement"
# Unread and constant ports
[[allow]]
what = "unread_input"
names = [
  "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[19]", "desc_data[20]",
  "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]",
  "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]",
  "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]",
  "desc_data[125]", "desc_data[126]", "desc_data[127]", "desc_data[128]", "desc_data[129]", "desc_data[130]", "desc_data[131]", "desc_data[132]",
  "desc_data[133]", "desc_data[134]", "desc_data[135]", "desc_data[139]", "desc_data[140]", "desc_data[141]", "desc_data[142]", "desc_data[143]",
  "desc_data[224]", "desc_data[225]", "desc_data[226]", "desc_data[227]", "desc_data[228]", "desc_data[229]", "desc_data[230]", "desc_data[231]",
  "desc_data[232]", "desc_data[233]", "desc_data[234]", "desc_data[235]", "desc_data[236]", "desc_data[237]", "desc_data[238]", "desc_data[239]",
  "desc_data[240]", "desc_data[241]", "desc_data[242]", "desc_data[243]", "desc_data[244]", "desc_data[245]", "desc_data[246]", "desc_data[247]",
  "desc_data[248]", "desc_data[249]", "desc_data[250]", "desc_data[251]", "desc_data[252]", "desc_data[253]", "desc_data[254]", "desc_data[255]",
]
reason = "reserved descriptor bits (15:10, and bits 7:3 and 119:88 of each candidate field) are not read"

[[allow]]
what = "unread_input"
names = [
  "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]",
  "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[58]", "desc_data[59]",
  "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[64]", "desc_data[65]", "desc_data[66]", "desc_data[67]",
  "desc_data[68]", "desc_data[69]", "desc_data[70]", "desc_data[71]", "desc_data[74]", "desc_data[75]", "desc_data[76]", "desc_data[77]",
  "desc_data[78]", "desc_data[79]", "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]",
  "desc_data[86]", "desc_data[87]", "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]",
  "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]",
  "desc_data[162]", "desc_data[163]", "desc_data[164]", "desc_data[165]", "desc_data[166]", "desc_data[167]", "desc_data[168]", "desc_data[169]",
  "desc_data[170]", "desc_data[171]", "desc_data[172]", "desc_data[173]", "desc_data[174]", "desc_data[175]", "desc_data[178]", "desc_data[179]",
  "desc_data[180]", "desc_data[181]", "desc_data[182]", "desc_data[183]", "desc_data[184]", "desc_data[185]", "desc_data[186]", "desc_data[187]",
  "desc_data[188]", "desc_data[189]", "desc_data[190]", "desc_data[191]", "desc_data[194]", "desc_data[195]", "desc_data[196]", "desc_data[197]",
  "desc_data[198]", "desc_data[199]", "desc_data[200]", "desc_data[201]", "desc_data[202]", "desc_data[203]", "desc_data[204]", "desc_data[205]",
  "desc_data[206]", "desc_data[207]", "desc_data[210]", "desc_data[211]", "desc_data[212]", "desc_data[213]", "desc_data[214]", "desc_data[215]",
  "desc_data[216]", "desc_data[217]", "desc_data[218]", "desc_data[219]", "desc_data[220]", "desc_data[221]", "desc_data[222]", "desc_data[223]",
]
reason = "only bits 1:0 (the phase) of each motion-vector component are read, because the fill window is already cut around the integer position"

[[allow]]
what = "constant_output"
names = [
  "res_data[15]", "res_data[40]", "res_data[41]", "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]",
  "res_data[47]", "res_data[48]", "res_data[49]", "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]",
  "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]",
  "res_data[63]",
]
reason = "reserved result bits 15 and 63:40 are defined as 0 and tied low at the result register"

# Resets, in functional mode. Scan shift holds every scan flip-flop in shift, so the raw resets reach no
# D input there and that mode has no crossing to list.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "asynchronous core reset into three plain flip-flops on clk; the readies and res_valid clear from the second stage and the core from the third"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
modes = ["func"]
reason = "asynchronous ring reset into three plain flip-flops on ring_clk; ring_sdo, ring_shift and ring_update are cut from the second stage and the ring is cleared from the third"

# Configuration transfer between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req"]
to = ["u_cfg_sync.u_req_sync.stage1"]
reason = "the ring side's copy request, a ring_clk register, into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.ack", "u_cfg_sync.want"]
to = ["u_ring.u_ack_sync.stage1", "u_ring.u_want_sync.stage1"]
reason = "the core's acknowledge and copy want, clk registers, each into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold"]
to = ["u_cfg_sync.cfg"]
reason = "the holding register loads only at the edge that raises req, or after a ring reset once ack is seen low, so it is stable while req is high; the core copies it when the synchronized req is high and ack is low"
