include = ["signoff/opu_part.limits.toml", "signoff/opu_part.sources.toml"]
design = "designs/opu_part.json"
patience = 4

# the flow's results; a trial layout elsewhere is judged with -D results=FOLDER
[vars]
results = "build/opu_part"

[files]
synth = "$results/1_synth.v"
odb = "$results/final.odb"
gds = "$results/final.gds"

# each memory counts 3 mW, an estimate
[power]
macro_mw.fakeram_256x64 = 3.0

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/opu_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opu_part.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/opu_part.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/opu_part.sdc"]

# every port: the plan gives the partition 40% of the period, 60% outside
[[timing.port]]
name = "*"
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports are declared in the RTL and only the scan netlist loads them
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL declares the ports and ties scan_out low"

# the bench is the cluster's, so the top's history memory needs its model here too
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# the partition's own ports: back-pressure on out, reset in mid-traffic, the memory test, the partial beat
[[extra_bench]]
top = "opu_part_tb"
files = ["tb/opu_part_tb.sv"]
plusargs = ["+test=part_stream"]

# the same run with bist_mode reaching the engine at the edge of the bist_start pulse, the bound that the
# constraints give it
[[extra_bench]]
top = "opu_part_tb"
files = ["tb/opu_part_tb.sv"]
plusargs = ["+test=part_stream +bist_mode_lag=1"]

[[coverage.exclude]]
module = "opu_fp32_add"
text = ["end else if (far_flush) begin"]
reason = "a far-path result below 2^-126 needs an operand below 2^-126, and subnormal operands are read as zero"

[[coverage.exclude]]
module = "opu_part_bist"
text = ["if (check && mismatch)"]
reason = "a mismatch needs a memory fault, and the memory models have none that a port can cause"

[[coverage.exclude]]
module = "opu_rsqrt_table"
text = ["default: begin"]
reason = "the table index is Y >> 19 with Y in [2^23, 2^25), so it is 16 to 63 and every value has its own item"

# at one lane, slot 1 of every outward beat (bits 159:88) is driven with zeros
[[allow]]
what = "constant_output"
names = ["out_data[88]", "out_data[89]", "out_data[90]", "out_data[91]", "out_data[92]", "out_data[93]", "out_data[94]", "out_data[95]", "out_data[96]", "out_data[97]", "out_data[98]", "out_data[99]", "out_data[100]", "out_data[101]", "out_data[102]", "out_data[103]", "out_data[104]", "out_data[105]", "out_data[106]", "out_data[107]", "out_data[108]", "out_data[109]", "out_data[110]", "out_data[111]", "out_data[112]", "out_data[113]", "out_data[114]", "out_data[115]", "out_data[116]", "out_data[117]", "out_data[118]", "out_data[119]", "out_data[120]", "out_data[121]", "out_data[122]", "out_data[123]", "out_data[124]", "out_data[125]", "out_data[126]", "out_data[127]", "out_data[128]", "out_data[129]", "out_data[130]", "out_data[131]", "out_data[132]", "out_data[133]", "out_data[134]", "out_data[135]", "out_data[136]", "out_data[137]", "out_data[138]", "out_data[139]", "out_data[140]", "out_data[141]", "out_data[142]", "out_data[143]", "out_data[144]", "out_data[145]", "out_data[146]", "out_data[147]", "out_data[148]", "out_data[149]", "out_data[150]", "out_data[151]", "out_data[152]", "out_data[153]", "out_data[154]", "out_data[155]", "out_data[156]", "out_data[157]", "out_data[158]", "out_data[159]"]
reason = "slot 1 of a partition beat is unused at one lane and driven with zeros, as the beat layout states"

[[allow]]
what = "unread_input"
names = ["in_data[13]", "in_data[14]", "in_data[15]", "in_data[150]", "in_data[151]", "in_data[152]", "in_data[153]", "in_data[154]", "in_data[155]", "in_data[156]", "in_data[157]", "in_data[158]", "in_data[159]", "test_mode"]
reason = "bit 13 marks slot 1, unused at one lane; bits 15:14 are outward-only marks; bits 159:150 lie in slot 1 outside every inward field at one lane; test_mode is a mode pin that the constraints hold, since the clock gates take scan_en as their test enable"
