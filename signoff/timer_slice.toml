include = "signoff/timer_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Hand-off views: the committed abstract and timing models against those of this build
[[rebuilt]]
committed = "views/timer_slice.lef"
built = "build/flow/views/timer_slice.lef"

[[rebuilt]]
committed = "views/timer_slice_*.lib"
built = "build/flow/views/timer_slice_*.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
lib = "build/macros/fakeregfile_128x64.lib"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]
lib = "build/macros/fakeram_256x64.lib"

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
# array would leave a single bump of each net over the block. Each bump's 25 um pad lands on the M9
# straps of its net within 12.5 um of its centre, along the whole chord that it covers.
# begin bump sources, written by scripts/bump_sources.py
sources.VDD = [
    ["M9", 18.16, 19.66], ["M9", 18.16, 22.16], ["M9", 18.16, 24.66], ["M9", 18.16, 27.16],
    ["M9", 18.16, 29.66], ["M9", 18.16, 32.16], ["M9", 18.16, 34.66], ["M9", 28.96, 17.16],
    ["M9", 28.96, 19.66], ["M9", 28.96, 22.16], ["M9", 28.96, 24.66], ["M9", 28.96, 27.16],
    ["M9", 28.96, 29.66], ["M9", 28.96, 32.16], ["M9", 28.96, 34.66], ["M9", 28.96, 37.16],
    ["M9", 72.16, 17.16], ["M9", 72.16, 19.66], ["M9", 72.16, 22.16], ["M9", 72.16, 24.66],
    ["M9", 72.16, 27.16], ["M9", 72.16, 29.66], ["M9", 72.16, 32.16], ["M9", 72.16, 34.66],
    ["M9", 72.16, 37.16], ["M9", 82.96, 17.16], ["M9", 82.96, 19.66], ["M9", 82.96, 22.16],
    ["M9", 82.96, 24.66], ["M9", 82.96, 27.16], ["M9", 82.96, 29.66], ["M9", 82.96, 32.16],
    ["M9", 82.96, 34.66], ["M9", 82.96, 37.16], ["M9", 115.36, 24.66], ["M9", 115.36, 27.16],
    ["M9", 115.36, 29.66], ["M9", 126.16, 17.16], ["M9", 126.16, 19.66], ["M9", 126.16, 22.16],
    ["M9", 126.16, 24.66], ["M9", 126.16, 27.16], ["M9", 126.16, 29.66], ["M9", 126.16, 32.16],
    ["M9", 126.16, 34.66], ["M9", 126.16, 37.16], ["M9", 136.96, 19.66], ["M9", 136.96, 22.16],
    ["M9", 136.96, 24.66], ["M9", 136.96, 27.16], ["M9", 136.96, 29.66], ["M9", 136.96, 32.16],
    ["M9", 136.96, 34.66], ["M9", 169.36, 19.66], ["M9", 169.36, 22.16], ["M9", 169.36, 24.66],
    ["M9", 169.36, 27.16], ["M9", 169.36, 29.66], ["M9", 169.36, 32.16], ["M9", 169.36, 34.66],
    ["M9", 180.16, 17.16], ["M9", 180.16, 19.66], ["M9", 180.16, 22.16], ["M9", 180.16, 24.66],
    ["M9", 180.16, 27.16], ["M9", 180.16, 29.66], ["M9", 180.16, 32.16], ["M9", 180.16, 34.66],
    ["M9", 180.16, 37.16], ["M9", 18.16, 69.66], ["M9", 18.16, 72.16], ["M9", 18.16, 74.66],
    ["M9", 18.16, 77.16], ["M9", 18.16, 79.66], ["M9", 18.16, 82.16], ["M9", 18.16, 84.66],
    ["M9", 28.96, 67.16], ["M9", 28.96, 69.66], ["M9", 28.96, 72.16], ["M9", 28.96, 74.66],
    ["M9", 28.96, 77.16], ["M9", 28.96, 79.66], ["M9", 28.96, 82.16], ["M9", 28.96, 84.66],
    ["M9", 28.96, 87.16], ["M9", 72.16, 67.16], ["M9", 72.16, 69.66], ["M9", 72.16, 72.16],
    ["M9", 72.16, 74.66], ["M9", 72.16, 77.16], ["M9", 72.16, 79.66], ["M9", 72.16, 82.16],
    ["M9", 72.16, 84.66], ["M9", 72.16, 87.16], ["M9", 82.96, 67.16], ["M9", 82.96, 69.66],
    ["M9", 82.96, 72.16], ["M9", 82.96, 74.66], ["M9", 82.96, 77.16], ["M9", 82.96, 79.66],
    ["M9", 82.96, 82.16], ["M9", 82.96, 84.66], ["M9", 82.96, 87.16], ["M9", 115.36, 74.66],
    ["M9", 115.36, 77.16], ["M9", 115.36, 79.66], ["M9", 126.16, 67.16], ["M9", 126.16, 69.66],
    ["M9", 126.16, 72.16], ["M9", 126.16, 74.66], ["M9", 126.16, 77.16], ["M9", 126.16, 79.66],
    ["M9", 126.16, 82.16], ["M9", 126.16, 84.66], ["M9", 126.16, 87.16], ["M9", 136.96, 69.66],
    ["M9", 136.96, 72.16], ["M9", 136.96, 74.66], ["M9", 136.96, 77.16], ["M9", 136.96, 79.66],
    ["M9", 136.96, 82.16], ["M9", 136.96, 84.66], ["M9", 169.36, 69.66], ["M9", 169.36, 72.16],
    ["M9", 169.36, 74.66], ["M9", 169.36, 77.16], ["M9", 169.36, 79.66], ["M9", 169.36, 82.16],
    ["M9", 169.36, 84.66], ["M9", 180.16, 67.16], ["M9", 180.16, 69.66], ["M9", 180.16, 72.16],
    ["M9", 180.16, 74.66], ["M9", 180.16, 77.16], ["M9", 180.16, 79.66], ["M9", 180.16, 82.16],
    ["M9", 180.16, 84.66], ["M9", 180.16, 87.16], ["M9", 18.16, 119.66], ["M9", 18.16, 122.16],
    ["M9", 18.16, 124.66], ["M9", 18.16, 127.16], ["M9", 18.16, 129.66], ["M9", 18.16, 132.16],
    ["M9", 18.16, 134.66], ["M9", 28.96, 117.16], ["M9", 28.96, 119.66], ["M9", 28.96, 122.16],
    ["M9", 28.96, 124.66], ["M9", 28.96, 127.16], ["M9", 28.96, 129.66], ["M9", 28.96, 132.16],
    ["M9", 28.96, 134.66], ["M9", 28.96, 137.16], ["M9", 72.16, 117.16], ["M9", 72.16, 119.66],
    ["M9", 72.16, 122.16], ["M9", 72.16, 124.66], ["M9", 72.16, 127.16], ["M9", 72.16, 129.66],
    ["M9", 72.16, 132.16], ["M9", 72.16, 134.66], ["M9", 72.16, 137.16], ["M9", 82.96, 117.16],
    ["M9", 82.96, 119.66], ["M9", 82.96, 122.16], ["M9", 82.96, 124.66], ["M9", 82.96, 127.16],
    ["M9", 82.96, 129.66], ["M9", 82.96, 132.16], ["M9", 82.96, 134.66], ["M9", 82.96, 137.16],
    ["M9", 115.36, 124.66], ["M9", 115.36, 127.16], ["M9", 115.36, 129.66], ["M9", 126.16, 117.16],
    ["M9", 126.16, 119.66], ["M9", 126.16, 122.16], ["M9", 126.16, 124.66], ["M9", 126.16, 127.16],
    ["M9", 126.16, 129.66], ["M9", 126.16, 132.16], ["M9", 126.16, 134.66], ["M9", 126.16, 137.16],
    ["M9", 136.96, 119.66], ["M9", 136.96, 122.16], ["M9", 136.96, 124.66], ["M9", 136.96, 127.16],
    ["M9", 136.96, 129.66], ["M9", 136.96, 132.16], ["M9", 136.96, 134.66], ["M9", 169.36, 119.66],
    ["M9", 169.36, 122.16], ["M9", 169.36, 124.66], ["M9", 169.36, 127.16], ["M9", 169.36, 129.66],
    ["M9", 169.36, 132.16], ["M9", 169.36, 134.66], ["M9", 180.16, 117.16], ["M9", 180.16, 119.66],
    ["M9", 180.16, 122.16], ["M9", 180.16, 124.66], ["M9", 180.16, 127.16], ["M9", 180.16, 129.66],
    ["M9", 180.16, 132.16], ["M9", 180.16, 134.66], ["M9", 180.16, 137.16],
]
sources.VSS = [
    ["M9", 47.36, 42.16], ["M9", 47.36, 44.66], ["M9", 47.36, 47.16], ["M9", 47.36, 49.66],
    ["M9", 47.36, 52.16], ["M9", 47.36, 54.66], ["M9", 47.36, 57.16], ["M9", 47.36, 59.66],
    ["M9", 47.36, 62.16], ["M9", 58.16, 42.16], ["M9", 58.16, 44.66], ["M9", 58.16, 47.16],
    ["M9", 58.16, 49.66], ["M9", 58.16, 52.16], ["M9", 58.16, 54.66], ["M9", 58.16, 57.16],
    ["M9", 58.16, 59.66], ["M9", 58.16, 62.16], ["M9", 90.56, 49.66], ["M9", 90.56, 52.16],
    ["M9", 90.56, 54.66], ["M9", 101.36, 42.16], ["M9", 101.36, 44.66], ["M9", 101.36, 47.16],
    ["M9", 101.36, 49.66], ["M9", 101.36, 52.16], ["M9", 101.36, 54.66], ["M9", 101.36, 57.16],
    ["M9", 101.36, 59.66], ["M9", 101.36, 62.16], ["M9", 112.16, 44.66], ["M9", 112.16, 47.16],
    ["M9", 112.16, 49.66], ["M9", 112.16, 52.16], ["M9", 112.16, 54.66], ["M9", 112.16, 57.16],
    ["M9", 112.16, 59.66], ["M9", 144.56, 44.66], ["M9", 144.56, 47.16], ["M9", 144.56, 49.66],
    ["M9", 144.56, 52.16], ["M9", 144.56, 54.66], ["M9", 144.56, 57.16], ["M9", 144.56, 59.66],
    ["M9", 155.36, 42.16], ["M9", 155.36, 44.66], ["M9", 155.36, 47.16], ["M9", 155.36, 49.66],
    ["M9", 155.36, 52.16], ["M9", 155.36, 54.66], ["M9", 155.36, 57.16], ["M9", 155.36, 59.66],
    ["M9", 155.36, 62.16], ["M9", 198.56, 42.16], ["M9", 198.56, 44.66], ["M9", 198.56, 47.16],
    ["M9", 198.56, 49.66], ["M9", 198.56, 52.16], ["M9", 198.56, 54.66], ["M9", 198.56, 57.16],
    ["M9", 198.56, 59.66], ["M9", 198.56, 62.16], ["M9", 209.36, 42.16], ["M9", 209.36, 44.66],
    ["M9", 209.36, 47.16], ["M9", 209.36, 49.66], ["M9", 209.36, 52.16], ["M9", 209.36, 54.66],
    ["M9", 209.36, 57.16], ["M9", 209.36, 59.66], ["M9", 209.36, 62.16], ["M9", 47.36, 92.16],
    ["M9", 47.36, 94.66], ["M9", 47.36, 97.16], ["M9", 47.36, 99.66], ["M9", 47.36, 102.16],
    ["M9", 47.36, 104.66], ["M9", 47.36, 107.16], ["M9", 47.36, 109.66], ["M9", 47.36, 112.16],
    ["M9", 58.16, 92.16], ["M9", 58.16, 94.66], ["M9", 58.16, 97.16], ["M9", 58.16, 99.66],
    ["M9", 58.16, 102.16], ["M9", 58.16, 104.66], ["M9", 58.16, 107.16], ["M9", 58.16, 109.66],
    ["M9", 58.16, 112.16], ["M9", 90.56, 99.66], ["M9", 90.56, 102.16], ["M9", 90.56, 104.66],
    ["M9", 101.36, 92.16], ["M9", 101.36, 94.66], ["M9", 101.36, 97.16], ["M9", 101.36, 99.66],
    ["M9", 101.36, 102.16], ["M9", 101.36, 104.66], ["M9", 101.36, 107.16], ["M9", 101.36, 109.66],
    ["M9", 101.36, 112.16], ["M9", 112.16, 94.66], ["M9", 112.16, 97.16], ["M9", 112.16, 99.66],
    ["M9", 112.16, 102.16], ["M9", 112.16, 104.66], ["M9", 112.16, 107.16], ["M9", 112.16, 109.66],
    ["M9", 144.56, 94.66], ["M9", 144.56, 97.16], ["M9", 144.56, 99.66], ["M9", 144.56, 102.16],
    ["M9", 144.56, 104.66], ["M9", 144.56, 107.16], ["M9", 144.56, 109.66], ["M9", 155.36, 92.16],
    ["M9", 155.36, 94.66], ["M9", 155.36, 97.16], ["M9", 155.36, 99.66], ["M9", 155.36, 102.16],
    ["M9", 155.36, 104.66], ["M9", 155.36, 107.16], ["M9", 155.36, 109.66], ["M9", 155.36, 112.16],
    ["M9", 198.56, 92.16], ["M9", 198.56, 94.66], ["M9", 198.56, 97.16], ["M9", 198.56, 99.66],
    ["M9", 198.56, 102.16], ["M9", 198.56, 104.66], ["M9", 198.56, 107.16], ["M9", 198.56, 109.66],
    ["M9", 198.56, 112.16], ["M9", 209.36, 92.16], ["M9", 209.36, 94.66], ["M9", 209.36, 97.16],
    ["M9", 209.36, 99.66], ["M9", 209.36, 102.16], ["M9", 209.36, 104.66], ["M9", 209.36, 107.16],
    ["M9", 209.36, 109.66], ["M9", 209.36, 112.16], ["M9", 47.36, 142.16], ["M9", 47.36, 144.66],
    ["M9", 47.36, 147.16], ["M9", 47.36, 149.66], ["M9", 47.36, 152.16], ["M9", 47.36, 154.66],
    ["M9", 47.36, 157.16], ["M9", 47.36, 159.66], ["M9", 47.36, 162.16], ["M9", 58.16, 142.16],
    ["M9", 58.16, 144.66], ["M9", 58.16, 147.16], ["M9", 58.16, 149.66], ["M9", 58.16, 152.16],
    ["M9", 58.16, 154.66], ["M9", 58.16, 157.16], ["M9", 58.16, 159.66], ["M9", 58.16, 162.16],
    ["M9", 90.56, 149.66], ["M9", 90.56, 152.16], ["M9", 90.56, 154.66], ["M9", 101.36, 142.16],
    ["M9", 101.36, 144.66], ["M9", 101.36, 147.16], ["M9", 101.36, 149.66], ["M9", 101.36, 152.16],
    ["M9", 101.36, 154.66], ["M9", 101.36, 157.16], ["M9", 101.36, 159.66], ["M9", 101.36, 162.16],
    ["M9", 112.16, 144.66], ["M9", 112.16, 147.16], ["M9", 112.16, 149.66], ["M9", 112.16, 152.16],
    ["M9", 112.16, 154.66], ["M9", 112.16, 157.16], ["M9", 112.16, 159.66], ["M9", 144.56, 144.66],
    ["M9", 144.56, 147.16], ["M9", 144.56, 149.66], ["M9", 144.56, 152.16], ["M9", 144.56, 154.66],
    ["M9", 144.56, 157.16], ["M9", 144.56, 159.66], ["M9", 155.36, 142.16], ["M9", 155.36, 144.66],
    ["M9", 155.36, 147.16], ["M9", 155.36, 149.66], ["M9", 155.36, 152.16], ["M9", 155.36, 154.66],
    ["M9", 155.36, 157.16], ["M9", 155.36, 159.66], ["M9", 155.36, 162.16], ["M9", 198.56, 142.16],
    ["M9", 198.56, 144.66], ["M9", 198.56, 147.16], ["M9", 198.56, 149.66], ["M9", 198.56, 152.16],
    ["M9", 198.56, 154.66], ["M9", 198.56, 157.16], ["M9", 198.56, 159.66], ["M9", 198.56, 162.16],
    ["M9", 209.36, 142.16], ["M9", 209.36, 144.66], ["M9", 209.36, 147.16], ["M9", 209.36, 149.66],
    ["M9", 209.36, 152.16], ["M9", 209.36, 154.66], ["M9", 209.36, 157.16], ["M9", 209.36, 159.66],
    ["M9", 209.36, 162.16],
]
# end bump sources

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
