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
from = ["u_reg_port.request_level", "u_err_counters.acknowledge_level", "u_err_counters.irq_level"]
reason = "four-phase handshake levels and the interrupt level between clk and reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.address_hold", "u_reg_port.write_hold", "u_reg_port.wdata_hold", "u_err_counters.rdata_hold"]
reason = "held while the handshake level that qualifies them is stable"
