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

# ----------------------------------------------------------------------------
# Allowed structures
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where an even chain passes from the top's tree into a partition's core segment"
