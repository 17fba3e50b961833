# ----------------------------------------------------------------------------
# psw_port.toml
# Sign-off configuration of the port partition
# ----------------------------------------------------------------------------

include = "signoff/psw_port.limits.toml"
design  = "designs/psw_port.json"

[files]
synth = "build/psw_port/1_synth.v"
odb   = "build/psw_port/6_final.odb"
gds   = "build/psw_port/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "gen2"
sdc  = ["constraints/psw_port.gen2.sdc"]

[[mode]]
name = "gen1"
sdc  = ["constraints/psw_port.gen1.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psw_port.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Scheduler interface, 0.6 ns of wire inside the partition plus the edge
# register's clock-to-output or setup and the clock uncertainty, 1.2 ns in all
[[timing.port]]
name       = ["grant_*", "head_*", "credit_*"]
modes      = ["gen2"]
input_ns   = [0.0, 6.072]
output_ns  = [0.0, 6.072]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

[[timing.port]]
name       = ["grant_*", "head_*", "credit_*"]
modes      = ["gen1"]
input_ns   = [0.0, 8.8]
output_ns  = [0.0, 8.8]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# Slot bus, route lookup, configuration, status and scan, 1.5 ns of wire
# inside plus the same 0.6 ns for the edge register, 2.1 ns in all
[[timing.port]]
name       = ["bus_*", "route_*", "cfg_*", "stat_*", "core_rst_n", "scan_in*", "scan_out*"]
modes      = ["gen2"]
input_ns   = [0.0, 5.172]
output_ns  = [0.0, 5.172]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

[[timing.port]]
name       = ["bus_*", "route_*", "cfg_*", "stat_*", "core_rst_n", "scan_in*", "scan_out*"]
modes      = ["gen1"]
input_ns   = [0.0, 7.9]
output_ns  = [0.0, 7.9]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# Transaction layer on PCLK, and every port in shift
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 45.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# ----------------------------------------------------------------------------
# Allowed structures
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where the scan chain passes from the core tree to the PCLK tree"

[[allow]]
what   = "constant_output"
names  = ["head_np[0]", "head_np[2]", "head_np[3]", "head_np[5]", "route_req_addr[0]", "route_req_addr[1]"]
reason = "posted and completion classes never carry a non-posted head, and a route lookup address is DW-aligned"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.u_handoff.ack_q_reg", "u_config.u_handoff.request_q_reg",
          "u_credit.u_snapshot.ack_q_reg", "u_credit.u_snapshot.request_q_reg",
          "u_desc_queue.u_desc_fifo.read_gray_q[*]_reg", "u_desc_queue.u_desc_fifo.write_gray_q[*]_reg",
          "u_egress.read_gray_q[*]_reg", "u_egress.write_*_q[*]_reg",
          "u_ingress_write.malformed_gray[*]_reg",
          "u_release_fifo.read_*_q[*]_reg", "u_release_fifo.write_*_q[*]_reg",
          "u_reset.core_ack_q_reg", "u_reset.core_request_q_reg", "u_reset.port_ack_q_reg",
          "u_reset.port_request_q_reg"]
reason = "Gray pointers of the descriptor, release and egress FIFOs (synthesis merges each pointer's top bit with its Gray copy and keeps either name: P23 the binary pointer's, P25 the Gray copy's), request and acknowledge toggles of the handshakes, and the Gray count of malformed reports, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the link reset asserts asynchronously and is released through the core and PCLK reset synchronisers"

[[crossing]]
scheme = "reset"
from   = ["u_reset.core_stage_q_reg"]
reason = "the core reset stage also resets the PCLK side's crossing ends through their own reset synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_release_fifo.storage_q[*]_reg", "u_egress.storage_q[*]_reg",
          "u_desc_queue.u_desc_fifo.storage_q[*]_reg"]
reason = "FIFO words, read only where the synchronised write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_credit.u_snapshot.hold_q[*]_reg", "u_config.u_handoff.hold_q[*]_reg"]
reason = "held handshake data, taken only after the synchronised request toggle"
