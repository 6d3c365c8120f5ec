include = ["signoff/dmem.limits.toml", "signoff/dmem_bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/dmem/synth/dmem.v"
def = "build/dmem/final/dmem.def"
gds = "build/dmem/final/dmem.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmem_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dmem_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmem_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[macro]]
name = "dmem_bank"
lef = "build/dmem_bank/views/dmem_bank.lef"
gds = "build/dmem_bank/9_final.gds"
lib = { slow = "build/dmem_bank/views/dmem_bank_SS.lib", typical = "build/dmem_bank/views/dmem_bank_TT.lib", fast = "build/dmem_bank/views/dmem_bank_FF.lib" }
report = "build/signoff/dmem_bank/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["slot0_addr[0]", "slot0_addr[1]", "slot0_addr[2]", "slot0_addr[3]", "slot0_addr[4]", "slot1_addr[0]", "slot1_addr[1]", "slot1_addr[2]", "slot1_addr[3]", "slot1_addr[4]", "slot2_addr[0]", "slot2_addr[1]", "slot2_addr[2]", "slot2_addr[3]", "slot2_addr[4]"]
reason = "the byte in the line: every access is one aligned line"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the registers take only word transfers at word addresses, and a BUSY transfer is taken as IDLE"

[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_hmastlock"]
reason = "the AHB-Lite slave ignores burst type, protection and lock, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "no register has a writable bit from 18 to 30"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.*", "u_core_reset_fabric.*"]
modes = ["func", "bist"]
reason = "the core reset is asynchronous, and reaches the logic of each clock domain only through that domain's two-stage synchronizer, whose first stage it clears at once and whose second stage, a plain flip-flop, gives the logic a reset that is asserted and released on clock edges; the clk domain's port gating has a chain of its own, both stages cleared at once, whose first stage feeds its second alone, and the gating, the AND of rst_n and both chains' second stages, drives only output ports"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.*"]
modes = ["func", "bist"]
reason = "the fabric reset is synchronous to hclk, and reaches the clk domain only through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "scan shift: test_mode takes the port gating straight from rst_n, and the synchronizers' second stages, like every plain flip-flop, shift on the scan chains"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func", "bist"]
reason = "scan_in only shifts the chains: in the functional and BIST modes scan_en is held low, so every scan flip-flop takes D, and the scan inputs reach only SI pins, at the top and inside each bank (make check-scan-inputs, on the final netlists of both levels); their setup is a false path there"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.xfer_req"]
reason = "request level of the register crossing, into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xfer_ack"]
reason = "acknowledge level of the register crossing, back into the fabric clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.xfer_addr", "u_ahb.xfer_write", "u_ahb.xfer_wdata"]
reason = "held while the request is up; the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_rdata"]
reason = "held while the acknowledge is up; the fabric reads it only after the synchronized acknowledge"

# south: fabric reset, released on hclk
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 0.555]

# south: scan controls and chains
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.500]

# scan shift at 100 MHz: the functional ports keep the budgets they have at speed
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.445]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
