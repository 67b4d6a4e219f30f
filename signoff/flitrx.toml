include = ["signoff/flitrx.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flitrx/synth.v"
odb = "build/flitrx/final.odb"
gds = "build/flitrx/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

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
reason = "scan chains are stitched by placement after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
reason = "outside reset pins, synchronized by reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level_reg", "u_err_counters.acknowledge_level_reg", "u_err_counters.irq_level_reg"]
reason = "four-phase handshake levels and the interrupt level between clk and reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.address_hold[*]_reg", "u_reg_port.write_hold_reg", "u_reg_port.wdata_hold[*]_reg", "u_err_counters.rdata_hold[*]_reg"]
reason = "held while the handshake level that qualifies them is stable"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are at most 16 bits wide and ignore writes to bits 31:16 (interface, Registers)"
