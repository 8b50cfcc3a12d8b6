include = "signoff/scilla_rqd.limits.toml"
design = "build/eco1/design.json"
patience = 4

[files]
synth = "build/eco1/flow/1_synth.v"
odb = "build/eco1/flow/6_final.odb"
gds = "build/eco1/flow/6_final.gds"

# a new run of the patched sources keeps release 1.0's outline, pins and ports
[frozen]
start = "build/flow/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "ECO 1 is a new run from the patched RTL on release 1.0's floorplan, so only the block's boundary is held"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/scilla_rqd.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/scilla_rqd.sdc"]
vars = { SDC_MODE = "shift" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through rqd_reset_sync in each clock domain; the assertion reaches at once only registers that the asserting reset clears, and the register file, the register access strobe and the core half of the handshake through two-stage copies in clk (rqd_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge"]
reason = "four-phase handshake levels of the register port, each through rqd_sync"

[[crossing]]
scheme = "qualified"
from = ["port_write", "port_address", "port_wdata", "u_reg_port.held_rdata"]
reason = "access fields and read data are held stable while the synchronized request or acknowledge that selects them is high"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at word-aligned byte addresses, so the two low address bits select nothing"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the RTL ties scan_out low"

# latency from tail flit to first block access, and the tracking read, over every bench run
[[goal]]
figure = "bench_max_tail_to_block_cycles"
max = 11

[[goal]]
figure = "bench_max_trk_read_cycles"
max = 3
