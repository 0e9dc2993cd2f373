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

[power]
mode = "func"
workload = "test=workload"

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
