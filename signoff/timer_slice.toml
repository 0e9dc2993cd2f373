include = "signoff/timer_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into eight chains after placement"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen*", "m_axi_awsize*", "m_axi_awburst*", "m_axi_wstrb*", "m_axi_arlen*", "m_axi_arsize*", "m_axi_arburst*"]
reason = "every burst is four beats of 16 bytes, incrementing, with all strobes set"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32 bits wide at byte addresses, so address bits 1:0 are ignored"

[power]
mode = "func"
workload = "test=workload"

# Supply bumps
# The chip's bump map is not fixed yet, so we assume fine-pitch bumps on a 50 um array, supply and
# ground staggered by half a pitch, with the first supply bump 25 um into the core. A 130 um flip-chip
# array would leave a single bump of each net over the block. Each bump's pad lands on the M9 straps
# of its net within 12.5 um of its centre.
sources.VDD = [
    ["M9", 18.16, 27.16], ["M9", 28.96, 27.16], ["M9", 18.16, 77.16], ["M9", 28.96, 77.16],
    ["M9", 18.16, 127.16], ["M9", 28.96, 127.16], ["M9", 72.16, 27.16], ["M9", 82.96, 27.16],
    ["M9", 72.16, 77.16], ["M9", 82.96, 77.16], ["M9", 72.16, 127.16], ["M9", 82.96, 127.16],
    ["M9", 115.36, 27.16], ["M9", 126.16, 27.16], ["M9", 136.96, 27.16], ["M9", 115.36, 77.16],
    ["M9", 126.16, 77.16], ["M9", 136.96, 77.16], ["M9", 115.36, 127.16], ["M9", 126.16, 127.16],
    ["M9", 136.96, 127.16], ["M9", 169.36, 27.16], ["M9", 180.16, 27.16], ["M9", 169.36, 77.16],
    ["M9", 180.16, 77.16], ["M9", 169.36, 127.16], ["M9", 180.16, 127.16],
]
sources.VSS = [
    ["M9", 47.36, 52.16], ["M9", 58.16, 52.16], ["M9", 47.36, 102.16], ["M9", 58.16, 102.16],
    ["M9", 47.36, 152.16], ["M9", 58.16, 152.16], ["M9", 90.56, 52.16], ["M9", 101.36, 52.16],
    ["M9", 112.16, 52.16], ["M9", 90.56, 102.16], ["M9", 101.36, 102.16], ["M9", 112.16, 102.16],
    ["M9", 90.56, 152.16], ["M9", 101.36, 152.16], ["M9", 112.16, 152.16], ["M9", 144.56, 52.16],
    ["M9", 155.36, 52.16], ["M9", 144.56, 102.16], ["M9", 155.36, 102.16], ["M9", 144.56, 152.16],
    ["M9", 155.36, 152.16], ["M9", 198.56, 52.16], ["M9", 209.36, 52.16], ["M9", 198.56, 102.16],
    ["M9", 209.36, 102.16], ["M9", 198.56, 152.16], ["M9", 209.36, 152.16],
]

# Ports that the locked limits leave open: resets take the budget of the interface on their own
# clock, scan ports 40% of the period at each end, and the tester drives every port in shift mode.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "lite_rst_n"
modes = ["func"]
input_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
