include = "signoff/dmem_bank.limits.toml"
design = "designs/dmem_bank.json"

[files]
synth = "build/dmem_bank/synth/dmem_bank.v"
def = "build/dmem_bank/9_final.def"
gds = "build/dmem_bank/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmem_bank_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dmem_bank_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmem_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# the bank's own port budgets: inputs come from the top's edge-1 registers across the spine,
# outputs go to the top's edge-5 return registers beside the bank
[[timing.port]]
name = "*"
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has no reset synchronizer to bypass; test_mode is kept in its scan interface, which every partition shares, and reads nothing"
