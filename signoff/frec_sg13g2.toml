include = ["signoff/frec_sg13g2.limits.toml", "signoff/frec_sg13g2.sources.toml"]
design = "designs/frec_sg13g2.json"

[files]
synth = "build/sg13g2/synth/frec.v"
odb = "build/sg13g2/final/frec.odb"
gds = "build/sg13g2/final/frec.gds"

[[mode]]
name = "func"
sdc = ["constraints/sg13g2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sg13g2/shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_port.req_level"]
reason = "request level of the register port, taken into the core domain by u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_reset.rst"]
reason = "register-port reset after its own synchronizer, taken into the core domain by u_port_reset_core for the core side of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_port.port_write", "u_port.port_addr", "u_port.port_wdata"]
reason = "held while the request is high and, after a withdrawal, until the next request; the write bus loads them only when the synchronized request starts an access"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.done_level"]
reason = "completion level of the core side, taken back into the register-port domain by u_port.u_done_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
reason = "held until the request falls, and through a register-port reset until after the port is in reset; reg_rdata loads it only at the edge where the synchronized completion raises reg_ack"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "asynchronous resets, each released through its own reset synchronizer in every domain that it clears"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
