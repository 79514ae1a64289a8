include = ["signoff/rtg.limits.toml", "signoff/rtg.bumps.toml"]
design = "design.json"

# cfg_clk is core_clk divided by two at the chip clock generator, rising edges aligned.
related_clocks = [["core_clk", "cfg_clk"]]

[vars]
variant = "banks2"

[files]
synth = "build/flow/orfs/results/asap7/rtg/$variant/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# M1 to M7 stack: the technology LEF is the kit's with V7, M8, V8 and M9 removed by
# scripts/tech_setup.py.
[platform]
lef = [
  "build/tech/asap7/lef/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/rtg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rtg_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped before placement and stitched after it; the RTL leaves scan_in unread and holds scan_out low"

[[retimed]]
registers = ["rate_banks[0].rate_bank.m1_alpha_digits[17]", "rate_banks[1].rate_bank.m1_alpha_digits[17]"]
reason = "bit 2 of the sixth Booth digit (the minus-alpha flag) and its bit 1 both hold alpha bit 9, as the 10-bit alpha leaves the digit's upper bits at zero, so synthesis merges the two registers into m1_alpha_digits[16]"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latch where a scan chain passes from a cfg_clk flop to a core_clk flop, open while cfg_clk is low"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words at 4-byte addresses; the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = [
  "rx_axis_tdata[48]", "rx_axis_tdata[49]", "rx_axis_tdata[50]", "rx_axis_tdata[51]", "rx_axis_tdata[52]", "rx_axis_tdata[53]", "rx_axis_tdata[54]", "rx_axis_tdata[55]",  # byte 6
  "rx_axis_tdata[56]", "rx_axis_tdata[57]", "rx_axis_tdata[58]", "rx_axis_tdata[59]", "rx_axis_tdata[60]", "rx_axis_tdata[61]", "rx_axis_tdata[62]", "rx_axis_tdata[63]",  # byte 7
  "rx_axis_tdata[64]", "rx_axis_tdata[65]", "rx_axis_tdata[66]", "rx_axis_tdata[67]", "rx_axis_tdata[68]", "rx_axis_tdata[69]", "rx_axis_tdata[70]", "rx_axis_tdata[71]",  # byte 8
  "rx_axis_tdata[72]", "rx_axis_tdata[73]", "rx_axis_tdata[74]", "rx_axis_tdata[75]", "rx_axis_tdata[76]", "rx_axis_tdata[77]", "rx_axis_tdata[78]", "rx_axis_tdata[79]",  # byte 9
  "rx_axis_tdata[80]", "rx_axis_tdata[81]", "rx_axis_tdata[82]", "rx_axis_tdata[83]", "rx_axis_tdata[84]", "rx_axis_tdata[85]", "rx_axis_tdata[86]", "rx_axis_tdata[87]",  # byte 10
  "rx_axis_tdata[88]", "rx_axis_tdata[89]", "rx_axis_tdata[90]", "rx_axis_tdata[91]", "rx_axis_tdata[92]", "rx_axis_tdata[93]", "rx_axis_tdata[94]", "rx_axis_tdata[95]",  # byte 11
  "rx_axis_tdata[120]", "rx_axis_tdata[121]", "rx_axis_tdata[122]", "rx_axis_tdata[123]", "rx_axis_tdata[124]", "rx_axis_tdata[125]", "rx_axis_tdata[126]", "rx_axis_tdata[127]",  # byte 15
  "rx_axis_tdata[152]", "rx_axis_tdata[153]", "rx_axis_tdata[154]", "rx_axis_tdata[155]", "rx_axis_tdata[156]", "rx_axis_tdata[157]", "rx_axis_tdata[158]", "rx_axis_tdata[159]",  # byte 19
  "rx_axis_tdata[166]", "rx_axis_tdata[167]",  # byte 20
  "rx_axis_tdata[176]", "rx_axis_tdata[177]", "rx_axis_tdata[178]", "rx_axis_tdata[179]", "rx_axis_tdata[180]", "rx_axis_tdata[181]", "rx_axis_tdata[182]", "rx_axis_tdata[183]",  # byte 22
  "rx_axis_tdata[198]", "rx_axis_tdata[199]",  # byte 24
  "rx_axis_tdata[208]", "rx_axis_tdata[209]", "rx_axis_tdata[210]", "rx_axis_tdata[211]", "rx_axis_tdata[212]", "rx_axis_tdata[213]", "rx_axis_tdata[214]", "rx_axis_tdata[215]",  # byte 26
  "rx_axis_tdata[224]", "rx_axis_tdata[225]", "rx_axis_tdata[226]", "rx_axis_tdata[227]", "rx_axis_tdata[228]", "rx_axis_tdata[229]", "rx_axis_tdata[230]", "rx_axis_tdata[231]",  # byte 28
  "rx_axis_tdata[232]", "rx_axis_tdata[233]", "rx_axis_tdata[234]", "rx_axis_tdata[235]", "rx_axis_tdata[236]", "rx_axis_tdata[237]", "rx_axis_tdata[238]", "rx_axis_tdata[239]",  # byte 29
  "rx_axis_tdata[304]", "rx_axis_tdata[305]", "rx_axis_tdata[306]", "rx_axis_tdata[307]", "rx_axis_tdata[308]", "rx_axis_tdata[309]", "rx_axis_tdata[310]", "rx_axis_tdata[311]",  # byte 38
  "rx_axis_tdata[312]", "rx_axis_tdata[313]", "rx_axis_tdata[314]", "rx_axis_tdata[315]", "rx_axis_tdata[316]", "rx_axis_tdata[317]", "rx_axis_tdata[318]", "rx_axis_tdata[319]",  # byte 39
  "rx_axis_tdata[344]", "rx_axis_tdata[345]", "rx_axis_tdata[346]", "rx_axis_tdata[347]", "rx_axis_tdata[348]", "rx_axis_tdata[349]", "rx_axis_tdata[350]", "rx_axis_tdata[351]",  # byte 43
  "rx_axis_tdata[352]", "rx_axis_tdata[353]", "rx_axis_tdata[354]", "rx_axis_tdata[355]", "rx_axis_tdata[356]", "rx_axis_tdata[357]", "rx_axis_tdata[358]", "rx_axis_tdata[359]",  # byte 44
  "rx_axis_tdata[360]", "rx_axis_tdata[361]", "rx_axis_tdata[362]", "rx_axis_tdata[363]", "rx_axis_tdata[364]", "rx_axis_tdata[365]", "rx_axis_tdata[366]", "rx_axis_tdata[367]",  # byte 45
  "rx_axis_tdata[400]", "rx_axis_tdata[401]", "rx_axis_tdata[402]", "rx_axis_tdata[403]", "rx_axis_tdata[404]", "rx_axis_tdata[405]", "rx_axis_tdata[406]", "rx_axis_tdata[407]",  # byte 50
  "rx_axis_tdata[472]", "rx_axis_tdata[473]", "rx_axis_tdata[474]", "rx_axis_tdata[475]", "rx_axis_tdata[476]", "rx_axis_tdata[477]", "rx_axis_tdata[478]", "rx_axis_tdata[479]",  # byte 59
  "rx_axis_tdata[480]", "rx_axis_tdata[481]", "rx_axis_tdata[482]", "rx_axis_tdata[483]", "rx_axis_tdata[484]", "rx_axis_tdata[485]", "rx_axis_tdata[486]", "rx_axis_tdata[487]",  # byte 60
  "rx_axis_tdata[488]", "rx_axis_tdata[489]", "rx_axis_tdata[490]", "rx_axis_tdata[491]", "rx_axis_tdata[492]", "rx_axis_tdata[493]", "rx_axis_tdata[494]", "rx_axis_tdata[495]",  # byte 61
  "rx_axis_tdata[496]", "rx_axis_tdata[497]", "rx_axis_tdata[498]", "rx_axis_tdata[499]", "rx_axis_tdata[500]", "rx_axis_tdata[501]", "rx_axis_tdata[502]", "rx_axis_tdata[503]",  # byte 62
  "rx_axis_tdata[504]", "rx_axis_tdata[505]", "rx_axis_tdata[506]", "rx_axis_tdata[507]", "rx_axis_tdata[508]", "rx_axis_tdata[509]", "rx_axis_tdata[510]", "rx_axis_tdata[511]",  # byte 63
]
reason = "the RX parser decodes only the header fields of a frame's first beat, at tag offsets 0 and 4; no field at either offset covers these bits, so they have no pin register"

[[allow]]
what = "unread_input"
names = [
  "rx_axis_tkeep[0]", "rx_axis_tkeep[1]", "rx_axis_tkeep[2]", "rx_axis_tkeep[3]", "rx_axis_tkeep[4]", "rx_axis_tkeep[5]", "rx_axis_tkeep[6]", "rx_axis_tkeep[7]",
  "rx_axis_tkeep[8]", "rx_axis_tkeep[10]", "rx_axis_tkeep[11]", "rx_axis_tkeep[12]", "rx_axis_tkeep[14]", "rx_axis_tkeep[15]", "rx_axis_tkeep[16]", "rx_axis_tkeep[17]",
  "rx_axis_tkeep[18]", "rx_axis_tkeep[19]", "rx_axis_tkeep[20]", "rx_axis_tkeep[21]", "rx_axis_tkeep[22]", "rx_axis_tkeep[23]", "rx_axis_tkeep[24]", "rx_axis_tkeep[25]",
  "rx_axis_tkeep[26]", "rx_axis_tkeep[27]", "rx_axis_tkeep[28]", "rx_axis_tkeep[29]", "rx_axis_tkeep[30]", "rx_axis_tkeep[31]", "rx_axis_tkeep[32]", "rx_axis_tkeep[33]",
  "rx_axis_tkeep[34]", "rx_axis_tkeep[35]", "rx_axis_tkeep[36]", "rx_axis_tkeep[37]", "rx_axis_tkeep[38]", "rx_axis_tkeep[39]", "rx_axis_tkeep[40]", "rx_axis_tkeep[41]",
  "rx_axis_tkeep[42]", "rx_axis_tkeep[43]", "rx_axis_tkeep[44]", "rx_axis_tkeep[45]", "rx_axis_tkeep[46]", "rx_axis_tkeep[47]", "rx_axis_tkeep[48]", "rx_axis_tkeep[49]",
  "rx_axis_tkeep[50]", "rx_axis_tkeep[51]", "rx_axis_tkeep[52]", "rx_axis_tkeep[53]", "rx_axis_tkeep[54]", "rx_axis_tkeep[55]", "rx_axis_tkeep[56]", "rx_axis_tkeep[58]",
  "rx_axis_tkeep[59]", "rx_axis_tkeep[60]", "rx_axis_tkeep[62]", "rx_axis_tkeep[63]",
]
reason = "the RX parser reads tkeep only for its length rules, bits 57 and 61 of a one-beat ACK or NAK and bits 9 and 13 of a CNP's second beat; the other bits have no pin register"

# FAULTS
[[fault]]
patch = "tests/cases/regs/payload_range_bit13.patch"
command = "tests/unit/regs/run"
says = "PAYLOAD_LENGTH 1024 with bit 13 set answered 2"
