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
