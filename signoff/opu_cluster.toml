include = ["signoff/opu_cluster.limits.toml", "signoff/opu_cluster.sources.toml"]
design = "designs/opu_cluster.json"
patience = 8

# the flow's results of this level and of the partition; trial layouts are judged with -D
[vars]
results = "build/opu_cluster"
partition = "build/opu_part"

[files]
synth = "$results/1_synth.v"
odb = "$results/final.odb"
gds = "$results/final.gds"

# the history memory counts 3 mW, an estimate; each partition counts with its own run's power
[power]
macro_mw.fakeram7_64x256 = 3.0

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "opu_part"
lef = "$partition/abstract/opu_part.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/abstract/opu_part_slow.lib", typical = "$partition/abstract/opu_part_typical.lib", fast = "$partition/abstract/opu_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/opu_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opu_cluster.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/opu_cluster.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/opu_cluster.sdc"]

# every port: the fabric's budgets and the plan's driver and load; the locked fabric entry binds first in
# its modes, and the TAP ports and shift mode fall to this one
[[timing.port]]
name = "*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the test access port is asynchronous to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.*"]
reason = "the memory test run bit crosses from tck into clk through a two-stage synchronizer"

# the scan chains pass each partition boundary through a negative-level lockup latch (opu_lockup_latch in the
# RTL), so that a chain crossing from the top's flops into a partition, whose flops the partition's own tree
# clocks later, shifts one bit per edge
# the memory test's status bits cross from clk into tck through the TAP's two-stage status synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.all_done", "u_bist_ctrl.own_fail_seen", "u_bist_ctrl.part_fail_seen"]
reason = "the memory test's done and fail bits change only while the test runs and are read through the TAP after done, through the two-stage status synchronizer in the tck domain"

# the TAP's own reset, asynchronous by the specification
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP alone and is asynchronous; the chip releases it while tms is high and at least half a tck period before the next rising edge of tck (Frogmouth-OPU integration notes, section Resets), so the controller stays in Test-Logic-Reset for that edge, and the constraints bound its release by a maximum delay of half a tck period"

[[allow]]
what = "latch"
names = ["g_scan*u_lockup*"]
reason = "scan lockup latches at the partition boundaries (opu_lockup_latch)"

# fab_out carries data beats only (kind 0), and at one lane slot 1 and the header bits 13 and 15 are zero on
# output (interface, Field positions): in each 160-bit slice p, bits 160p+2:160p, 160p+13, 160p+15 and
# 160p+159:160p+88 are driven with zeros
[[allow]]
what = "constant_output"
names = [
  "fab_out_data[0]", "fab_out_data[1]", "fab_out_data[2]", "fab_out_data[13]", "fab_out_data[15]", "fab_out_data[88]", "fab_out_data[89]", "fab_out_data[90]", "fab_out_data[91]", "fab_out_data[92]",
  "fab_out_data[93]", "fab_out_data[94]", "fab_out_data[95]", "fab_out_data[96]", "fab_out_data[97]", "fab_out_data[98]", "fab_out_data[99]", "fab_out_data[100]", "fab_out_data[101]", "fab_out_data[102]",
  "fab_out_data[103]", "fab_out_data[104]", "fab_out_data[105]", "fab_out_data[106]", "fab_out_data[107]", "fab_out_data[108]", "fab_out_data[109]", "fab_out_data[110]", "fab_out_data[111]", "fab_out_data[112]",
  "fab_out_data[113]", "fab_out_data[114]", "fab_out_data[115]", "fab_out_data[116]", "fab_out_data[117]", "fab_out_data[118]", "fab_out_data[119]", "fab_out_data[120]", "fab_out_data[121]", "fab_out_data[122]",
  "fab_out_data[123]", "fab_out_data[124]", "fab_out_data[125]", "fab_out_data[126]", "fab_out_data[127]", "fab_out_data[128]", "fab_out_data[129]", "fab_out_data[130]", "fab_out_data[131]", "fab_out_data[132]",
  "fab_out_data[133]", "fab_out_data[134]", "fab_out_data[135]", "fab_out_data[136]", "fab_out_data[137]", "fab_out_data[138]", "fab_out_data[139]", "fab_out_data[140]", "fab_out_data[141]", "fab_out_data[142]",
  "fab_out_data[143]", "fab_out_data[144]", "fab_out_data[145]", "fab_out_data[146]", "fab_out_data[147]", "fab_out_data[148]", "fab_out_data[149]", "fab_out_data[150]", "fab_out_data[151]", "fab_out_data[152]",
  "fab_out_data[153]", "fab_out_data[154]", "fab_out_data[155]", "fab_out_data[156]", "fab_out_data[157]", "fab_out_data[158]", "fab_out_data[159]", "fab_out_data[160]", "fab_out_data[161]", "fab_out_data[162]",
  "fab_out_data[173]", "fab_out_data[175]", "fab_out_data[248]", "fab_out_data[249]", "fab_out_data[250]", "fab_out_data[251]", "fab_out_data[252]", "fab_out_data[253]", "fab_out_data[254]", "fab_out_data[255]",
  "fab_out_data[256]", "fab_out_data[257]", "fab_out_data[258]", "fab_out_data[259]", "fab_out_data[260]", "fab_out_data[261]", "fab_out_data[262]", "fab_out_data[263]", "fab_out_data[264]", "fab_out_data[265]",
  "fab_out_data[266]", "fab_out_data[267]", "fab_out_data[268]", "fab_out_data[269]", "fab_out_data[270]", "fab_out_data[271]", "fab_out_data[272]", "fab_out_data[273]", "fab_out_data[274]", "fab_out_data[275]",
  "fab_out_data[276]", "fab_out_data[277]", "fab_out_data[278]", "fab_out_data[279]", "fab_out_data[280]", "fab_out_data[281]", "fab_out_data[282]", "fab_out_data[283]", "fab_out_data[284]", "fab_out_data[285]",
  "fab_out_data[286]", "fab_out_data[287]", "fab_out_data[288]", "fab_out_data[289]", "fab_out_data[290]", "fab_out_data[291]", "fab_out_data[292]", "fab_out_data[293]", "fab_out_data[294]", "fab_out_data[295]",
  "fab_out_data[296]", "fab_out_data[297]", "fab_out_data[298]", "fab_out_data[299]", "fab_out_data[300]", "fab_out_data[301]", "fab_out_data[302]", "fab_out_data[303]", "fab_out_data[304]", "fab_out_data[305]",
  "fab_out_data[306]", "fab_out_data[307]", "fab_out_data[308]", "fab_out_data[309]", "fab_out_data[310]", "fab_out_data[311]", "fab_out_data[312]", "fab_out_data[313]", "fab_out_data[314]", "fab_out_data[315]",
  "fab_out_data[316]", "fab_out_data[317]", "fab_out_data[318]", "fab_out_data[319]", "fab_out_data[320]", "fab_out_data[321]", "fab_out_data[322]", "fab_out_data[333]", "fab_out_data[335]", "fab_out_data[408]",
  "fab_out_data[409]", "fab_out_data[410]", "fab_out_data[411]", "fab_out_data[412]", "fab_out_data[413]", "fab_out_data[414]", "fab_out_data[415]", "fab_out_data[416]", "fab_out_data[417]", "fab_out_data[418]",
  "fab_out_data[419]", "fab_out_data[420]", "fab_out_data[421]", "fab_out_data[422]", "fab_out_data[423]", "fab_out_data[424]", "fab_out_data[425]", "fab_out_data[426]", "fab_out_data[427]", "fab_out_data[428]",
  "fab_out_data[429]", "fab_out_data[430]", "fab_out_data[431]", "fab_out_data[432]", "fab_out_data[433]", "fab_out_data[434]", "fab_out_data[435]", "fab_out_data[436]", "fab_out_data[437]", "fab_out_data[438]",
  "fab_out_data[439]", "fab_out_data[440]", "fab_out_data[441]", "fab_out_data[442]", "fab_out_data[443]", "fab_out_data[444]", "fab_out_data[445]", "fab_out_data[446]", "fab_out_data[447]", "fab_out_data[448]",
  "fab_out_data[449]", "fab_out_data[450]", "fab_out_data[451]", "fab_out_data[452]", "fab_out_data[453]", "fab_out_data[454]", "fab_out_data[455]", "fab_out_data[456]", "fab_out_data[457]", "fab_out_data[458]",
  "fab_out_data[459]", "fab_out_data[460]", "fab_out_data[461]", "fab_out_data[462]", "fab_out_data[463]", "fab_out_data[464]", "fab_out_data[465]", "fab_out_data[466]", "fab_out_data[467]", "fab_out_data[468]",
  "fab_out_data[469]", "fab_out_data[470]", "fab_out_data[471]", "fab_out_data[472]", "fab_out_data[473]", "fab_out_data[474]", "fab_out_data[475]", "fab_out_data[476]", "fab_out_data[477]", "fab_out_data[478]",
  "fab_out_data[479]", "fab_out_data[480]", "fab_out_data[481]", "fab_out_data[482]", "fab_out_data[493]", "fab_out_data[495]", "fab_out_data[568]", "fab_out_data[569]", "fab_out_data[570]", "fab_out_data[571]",
  "fab_out_data[572]", "fab_out_data[573]", "fab_out_data[574]", "fab_out_data[575]", "fab_out_data[576]", "fab_out_data[577]", "fab_out_data[578]", "fab_out_data[579]", "fab_out_data[580]", "fab_out_data[581]",
  "fab_out_data[582]", "fab_out_data[583]", "fab_out_data[584]", "fab_out_data[585]", "fab_out_data[586]", "fab_out_data[587]", "fab_out_data[588]", "fab_out_data[589]", "fab_out_data[590]", "fab_out_data[591]",
  "fab_out_data[592]", "fab_out_data[593]", "fab_out_data[594]", "fab_out_data[595]", "fab_out_data[596]", "fab_out_data[597]", "fab_out_data[598]", "fab_out_data[599]", "fab_out_data[600]", "fab_out_data[601]",
  "fab_out_data[602]", "fab_out_data[603]", "fab_out_data[604]", "fab_out_data[605]", "fab_out_data[606]", "fab_out_data[607]", "fab_out_data[608]", "fab_out_data[609]", "fab_out_data[610]", "fab_out_data[611]",
  "fab_out_data[612]", "fab_out_data[613]", "fab_out_data[614]", "fab_out_data[615]", "fab_out_data[616]", "fab_out_data[617]", "fab_out_data[618]", "fab_out_data[619]", "fab_out_data[620]", "fab_out_data[621]",
  "fab_out_data[622]", "fab_out_data[623]", "fab_out_data[624]", "fab_out_data[625]", "fab_out_data[626]", "fab_out_data[627]", "fab_out_data[628]", "fab_out_data[629]", "fab_out_data[630]", "fab_out_data[631]",
  "fab_out_data[632]", "fab_out_data[633]", "fab_out_data[634]", "fab_out_data[635]", "fab_out_data[636]", "fab_out_data[637]", "fab_out_data[638]", "fab_out_data[639]", "fab_out_data[640]", "fab_out_data[641]",
  "fab_out_data[642]", "fab_out_data[653]", "fab_out_data[655]", "fab_out_data[728]", "fab_out_data[729]", "fab_out_data[730]", "fab_out_data[731]", "fab_out_data[732]", "fab_out_data[733]", "fab_out_data[734]",
  "fab_out_data[735]", "fab_out_data[736]", "fab_out_data[737]", "fab_out_data[738]", "fab_out_data[739]", "fab_out_data[740]", "fab_out_data[741]", "fab_out_data[742]", "fab_out_data[743]", "fab_out_data[744]",
  "fab_out_data[745]", "fab_out_data[746]", "fab_out_data[747]", "fab_out_data[748]", "fab_out_data[749]", "fab_out_data[750]", "fab_out_data[751]", "fab_out_data[752]", "fab_out_data[753]", "fab_out_data[754]",
  "fab_out_data[755]", "fab_out_data[756]", "fab_out_data[757]", "fab_out_data[758]", "fab_out_data[759]", "fab_out_data[760]", "fab_out_data[761]", "fab_out_data[762]", "fab_out_data[763]", "fab_out_data[764]",
  "fab_out_data[765]", "fab_out_data[766]", "fab_out_data[767]", "fab_out_data[768]", "fab_out_data[769]", "fab_out_data[770]", "fab_out_data[771]", "fab_out_data[772]", "fab_out_data[773]", "fab_out_data[774]",
  "fab_out_data[775]", "fab_out_data[776]", "fab_out_data[777]", "fab_out_data[778]", "fab_out_data[779]", "fab_out_data[780]", "fab_out_data[781]", "fab_out_data[782]", "fab_out_data[783]", "fab_out_data[784]",
  "fab_out_data[785]", "fab_out_data[786]", "fab_out_data[787]", "fab_out_data[788]", "fab_out_data[789]", "fab_out_data[790]", "fab_out_data[791]", "fab_out_data[792]", "fab_out_data[793]", "fab_out_data[794]",
  "fab_out_data[795]", "fab_out_data[796]", "fab_out_data[797]", "fab_out_data[798]", "fab_out_data[799]", "fab_out_data[800]", "fab_out_data[801]", "fab_out_data[802]", "fab_out_data[813]", "fab_out_data[815]",
  "fab_out_data[888]", "fab_out_data[889]", "fab_out_data[890]", "fab_out_data[891]", "fab_out_data[892]", "fab_out_data[893]", "fab_out_data[894]", "fab_out_data[895]", "fab_out_data[896]", "fab_out_data[897]",
  "fab_out_data[898]", "fab_out_data[899]", "fab_out_data[900]", "fab_out_data[901]", "fab_out_data[902]", "fab_out_data[903]", "fab_out_data[904]", "fab_out_data[905]", "fab_out_data[906]", "fab_out_data[907]",
  "fab_out_data[908]", "fab_out_data[909]", "fab_out_data[910]", "fab_out_data[911]", "fab_out_data[912]", "fab_out_data[913]", "fab_out_data[914]", "fab_out_data[915]", "fab_out_data[916]", "fab_out_data[917]",
  "fab_out_data[918]", "fab_out_data[919]", "fab_out_data[920]", "fab_out_data[921]", "fab_out_data[922]", "fab_out_data[923]", "fab_out_data[924]", "fab_out_data[925]", "fab_out_data[926]", "fab_out_data[927]",
  "fab_out_data[928]", "fab_out_data[929]", "fab_out_data[930]", "fab_out_data[931]", "fab_out_data[932]", "fab_out_data[933]", "fab_out_data[934]", "fab_out_data[935]", "fab_out_data[936]", "fab_out_data[937]",
  "fab_out_data[938]", "fab_out_data[939]", "fab_out_data[940]", "fab_out_data[941]", "fab_out_data[942]", "fab_out_data[943]", "fab_out_data[944]", "fab_out_data[945]", "fab_out_data[946]", "fab_out_data[947]",
  "fab_out_data[948]", "fab_out_data[949]", "fab_out_data[950]", "fab_out_data[951]", "fab_out_data[952]", "fab_out_data[953]", "fab_out_data[954]", "fab_out_data[955]", "fab_out_data[956]", "fab_out_data[957]",
  "fab_out_data[958]", "fab_out_data[959]", "fab_out_data[960]", "fab_out_data[961]", "fab_out_data[962]", "fab_out_data[973]", "fab_out_data[975]", "fab_out_data[1048]", "fab_out_data[1049]", "fab_out_data[1050]",
  "fab_out_data[1051]", "fab_out_data[1052]", "fab_out_data[1053]", "fab_out_data[1054]", "fab_out_data[1055]", "fab_out_data[1056]", "fab_out_data[1057]", "fab_out_data[1058]", "fab_out_data[1059]", "fab_out_data[1060]",
  "fab_out_data[1061]", "fab_out_data[1062]", "fab_out_data[1063]", "fab_out_data[1064]", "fab_out_data[1065]", "fab_out_data[1066]", "fab_out_data[1067]", "fab_out_data[1068]", "fab_out_data[1069]", "fab_out_data[1070]",
  "fab_out_data[1071]", "fab_out_data[1072]", "fab_out_data[1073]", "fab_out_data[1074]", "fab_out_data[1075]", "fab_out_data[1076]", "fab_out_data[1077]", "fab_out_data[1078]", "fab_out_data[1079]", "fab_out_data[1080]",
  "fab_out_data[1081]", "fab_out_data[1082]", "fab_out_data[1083]", "fab_out_data[1084]", "fab_out_data[1085]", "fab_out_data[1086]", "fab_out_data[1087]", "fab_out_data[1088]", "fab_out_data[1089]", "fab_out_data[1090]",
  "fab_out_data[1091]", "fab_out_data[1092]", "fab_out_data[1093]", "fab_out_data[1094]", "fab_out_data[1095]", "fab_out_data[1096]", "fab_out_data[1097]", "fab_out_data[1098]", "fab_out_data[1099]", "fab_out_data[1100]",
  "fab_out_data[1101]", "fab_out_data[1102]", "fab_out_data[1103]", "fab_out_data[1104]", "fab_out_data[1105]", "fab_out_data[1106]", "fab_out_data[1107]", "fab_out_data[1108]", "fab_out_data[1109]", "fab_out_data[1110]",
  "fab_out_data[1111]", "fab_out_data[1112]", "fab_out_data[1113]", "fab_out_data[1114]", "fab_out_data[1115]", "fab_out_data[1116]", "fab_out_data[1117]", "fab_out_data[1118]", "fab_out_data[1119]", "fab_out_data[1120]",
  "fab_out_data[1121]", "fab_out_data[1122]", "fab_out_data[1133]", "fab_out_data[1135]", "fab_out_data[1208]", "fab_out_data[1209]", "fab_out_data[1210]", "fab_out_data[1211]", "fab_out_data[1212]", "fab_out_data[1213]",
  "fab_out_data[1214]", "fab_out_data[1215]", "fab_out_data[1216]", "fab_out_data[1217]", "fab_out_data[1218]", "fab_out_data[1219]", "fab_out_data[1220]", "fab_out_data[1221]", "fab_out_data[1222]", "fab_out_data[1223]",
  "fab_out_data[1224]", "fab_out_data[1225]", "fab_out_data[1226]", "fab_out_data[1227]", "fab_out_data[1228]", "fab_out_data[1229]", "fab_out_data[1230]", "fab_out_data[1231]", "fab_out_data[1232]", "fab_out_data[1233]",
  "fab_out_data[1234]", "fab_out_data[1235]", "fab_out_data[1236]", "fab_out_data[1237]", "fab_out_data[1238]", "fab_out_data[1239]", "fab_out_data[1240]", "fab_out_data[1241]", "fab_out_data[1242]", "fab_out_data[1243]",
  "fab_out_data[1244]", "fab_out_data[1245]", "fab_out_data[1246]", "fab_out_data[1247]", "fab_out_data[1248]", "fab_out_data[1249]", "fab_out_data[1250]", "fab_out_data[1251]", "fab_out_data[1252]", "fab_out_data[1253]",
  "fab_out_data[1254]", "fab_out_data[1255]", "fab_out_data[1256]", "fab_out_data[1257]", "fab_out_data[1258]", "fab_out_data[1259]", "fab_out_data[1260]", "fab_out_data[1261]", "fab_out_data[1262]", "fab_out_data[1263]",
  "fab_out_data[1264]", "fab_out_data[1265]", "fab_out_data[1266]", "fab_out_data[1267]", "fab_out_data[1268]", "fab_out_data[1269]", "fab_out_data[1270]", "fab_out_data[1271]", "fab_out_data[1272]", "fab_out_data[1273]",
  "fab_out_data[1274]", "fab_out_data[1275]", "fab_out_data[1276]", "fab_out_data[1277]", "fab_out_data[1278]", "fab_out_data[1279]",
]
reason = "kind bits of data beats, the slot-1 header bits and slot 1 of every slice, zero at one lane as the beat layout states"

# at one lane, bits 159:150 of each slice lie in slot 1 outside every inward field (interface, Field positions)
[[allow]]
what = "unread_input"
names = [
  "fab_in_data[150]", "fab_in_data[151]", "fab_in_data[152]", "fab_in_data[153]", "fab_in_data[154]", "fab_in_data[155]", "fab_in_data[156]", "fab_in_data[157]", "fab_in_data[158]", "fab_in_data[159]",
  "fab_in_data[310]", "fab_in_data[311]", "fab_in_data[312]", "fab_in_data[313]", "fab_in_data[314]", "fab_in_data[315]", "fab_in_data[316]", "fab_in_data[317]", "fab_in_data[318]", "fab_in_data[319]",
  "fab_in_data[470]", "fab_in_data[471]", "fab_in_data[472]", "fab_in_data[473]", "fab_in_data[474]", "fab_in_data[475]", "fab_in_data[476]", "fab_in_data[477]", "fab_in_data[478]", "fab_in_data[479]",
  "fab_in_data[630]", "fab_in_data[631]", "fab_in_data[632]", "fab_in_data[633]", "fab_in_data[634]", "fab_in_data[635]", "fab_in_data[636]", "fab_in_data[637]", "fab_in_data[638]", "fab_in_data[639]",
  "fab_in_data[790]", "fab_in_data[791]", "fab_in_data[792]", "fab_in_data[793]", "fab_in_data[794]", "fab_in_data[795]", "fab_in_data[796]", "fab_in_data[797]", "fab_in_data[798]", "fab_in_data[799]",
  "fab_in_data[950]", "fab_in_data[951]", "fab_in_data[952]", "fab_in_data[953]", "fab_in_data[954]", "fab_in_data[955]", "fab_in_data[956]", "fab_in_data[957]", "fab_in_data[958]", "fab_in_data[959]",
  "fab_in_data[1110]", "fab_in_data[1111]", "fab_in_data[1112]", "fab_in_data[1113]", "fab_in_data[1114]", "fab_in_data[1115]", "fab_in_data[1116]", "fab_in_data[1117]", "fab_in_data[1118]", "fab_in_data[1119]",
  "fab_in_data[1270]", "fab_in_data[1271]", "fab_in_data[1272]", "fab_in_data[1273]", "fab_in_data[1274]", "fab_in_data[1275]", "fab_in_data[1276]", "fab_in_data[1277]", "fab_in_data[1278]", "fab_in_data[1279]",
]
reason = "bits 159:150 of every fabric slice lie in slot 1 outside every inward field at one lane"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's own segment is stitched after synthesis, between scan_in and the first lockup latch of each chain"

# stuck cells bound into the memory models, found by the memory test through the TAP
[[extra_bench]]
top = "opu_fault_tb"
files = ["tb/opu_fault_tb.sv"]
plusargs = ["+test=memory_faults"]

# the same memory tests with bist_mode one cycle late at every partition, the bound that the constraints give it
[[extra_bench]]
top = "opu_fault_tb"
files = ["tb/opu_fault_tb.sv"]
plusargs = ["+test=memory_faults +bist_mode_lag=1"]

[[coverage.exclude]]
module = "opu_fp32_add"
text = ["end else if (far_flush) begin"]
reason = "a far-path result below 2^-126 needs an operand below 2^-126, and subnormal operands are read as zero"

[[coverage.exclude]]
module = "opu_rsqrt_table"
text = ["default: begin"]
reason = "the table index is Y >> 19 with Y in [2^23, 2^25), so it is 16 to 63 and every value has its own item"

[[coverage.exclude]]
module = "opu_fp32_sqrt"
text = ["assign packed_result = rounded[24]"]
reason = "the root of the largest value below 4^k is below (2 - 2^-24) 2^(k-1), so a correctly rounded root never carries into the next power of two"

[[coverage.exclude]]
module = "opu_norm_unit"
text = ["else if (norm[31])"]
reason = "the norm is the root of a sum of squares that starts at +0, so its sign bit is never set"
