# ----------------------------------------------------------------------------
# psw_top.toml
# Sign-off configuration of the switching core top level
# ----------------------------------------------------------------------------

include = "signoff/psw_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/psw_top/1_synth.v"
odb   = "build/psw_top/6_final.odb"
gds   = "build/psw_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "gen2"
sdc  = ["constraints/psw_top.gen2.sdc"]

[[mode]]
name = "gen1"
sdc  = ["constraints/psw_top.gen1.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psw_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name  = "psw_port"
lef   = "build/psw_port/views/psw_port.lef"
gds   = "build/psw_port/6_final.gds"
lib   = { slow = "build/psw_port/views/psw_port_slow.lib", typical = "build/psw_port/views/psw_port_typ.lib", fast = "build/psw_port/views/psw_port_fast.lib" }

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

[power]
workload = "test=workload"

# The kit's extra rules (sg13g2_maximal.drc) run flat on one thread over the
# whole 10.8 mm2 die; on T10's layout they had not ended after 80 minutes,
# while the main rules (wells, front and back end) took 41 minutes and found
# nothing. A release run over 10,000 cells leaves them out as well. The
# partition's runs keep them.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Allowed structures
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port is word-addressed, so the byte offset within a 32-bit register is not decoded"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where an even chain passes from a partition's core segment onto the top's tree"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["clk_sel_ref", "u_clock_root.select_q_reg", "u_clock_root.u_sync_*.stage2_q_reg"]
gated_by = ["u_clock_root.select_q_reg"]
reason = "the clock select into its REFCLK synchroniser, the select in force and each gate's enable into the other clock's two-flop synchronisers of the glitch-free mux, and the REFCLK side's enable into the core clock's two-flop copy of clk_ref_active. The CORE_PLL enable is named by the wildcard, because where it drives its gate's GATE pin with no buffer the mode's case analysis makes its whole net constant and it crosses nowhere (run S39). The CORE_PLL request is the AND of the select in force and the inverted REFCLK enable, two REFCLK registers, so the select is listed as the mux select that gates it. The AND cannot glitch: the select falls only on a REFCLK edge at which that enable is high and stays high, and rises only on one at which it is low and stays low, so the two inputs never change on the same edge"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_req"]
reason = "the register port's request enters a two-flop synchroniser on the core clock"

[[crossing]]
scheme = "other"
from   = ["p*_rst_n"]
reason = "each port reset goes straight to its partition's rst_n pin and reaches no cell of the top; the partition's own PCLK and core-clock reset synchronisers release it, and the partition's sign-off checks them as a reset crossing"

[[crossing]]
scheme = "static"
from   = ["u_port*.head_np"]
reason = "bits 0, 2, 3 and 5 of each partition's head_np are tied low inside the partition, since only queues 1 and 4 hold non-posted requests, so they carry no clock"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "asserts asynchronously and is released by the clock root's reset synchronisers on the core clock and on REFCLK; it also clears the two-flop synchronisers of the mux directly, whose second stage settles the release"

[[crossing]]
scheme = "qualified"
from   = ["reg_we", "reg_addr", "reg_wdata"]
reason = "settle within one core period of reg_req and are captured two core cycles after the synchronised request"
