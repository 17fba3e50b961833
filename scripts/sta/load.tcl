# ============================================================================
# load.tcl
# Flat netlist, parasitics and constraints of both levels
# ============================================================================

set mode   $::env(MODE)
set corner $::env(CORNER)

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# kit.tcl reads LEF through the OpenROAD database, which sta lacks, so its
# Liberty list is taken by running it with the reading commands stubbed.
# The partition is timed from its netlist, never from its abstract.
set ::env(VIEW_CORNER) $corner
unset -nocomplain ::env(BLOCK_VIEWS)
set kit [interp create]
$kit eval {
  namespace eval ord {
    proc get_db {} { return database }
  }
  proc database {args} { return loaded }
  proc define_corners {args} {}
  proc read_liberty {option corner file} { lappend ::liberty_files $file }
}
$kit eval [list source $::env(FLOW_DIR)/kit.tcl]
set liberty_files [$kit eval { set ::liberty_files }]
interp delete $kit

foreach file $liberty_files {
  read_liberty $file
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design psw_top

# A warning while a file is read means a net or constraint that was not
# applied, such as a name that the flat netlist lacks, so it stops the session
proc read_cleanly {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  set warnings {}
  set expected 0
  foreach warning [regexp -all -inline -line {^(?:\[(?:WARNING|ERROR) STA-\d+\]|Warning|Error).*$} $log] {
    if {[regexp {^Warning 1655: .* line \d+, (\S+) not connected to net (u_port\d)/(\S+)\.$} $warning -> pin instance net]
        && $pin eq $net && [dict exists $::open_pins $instance/$pin]} {
      incr expected
    } else {
      lappend warnings $warning
    }
  }
  if {$expected} {
    puts "note: $args: $expected warnings on partition pins that the top leaves open ([join [dict keys $::open_pins] { }])"
  }
  if {$failed || [llength $warnings]} {
    puts "load: $args not read cleanly: [join [lrange [concat $warnings [list $message]] 0 4] {; }]"
    exit 1
  }
}

# The top leaves some partition outputs open (bus_out_vc, rtl/psw_top.sv).
# Such a pin has no net at the top, so read_spef -path cannot join the
# partition's port node to one and warns (1655, "not connected to net").
# That warning, on exactly those pins, is expected and noted; any other
# warning stops the session.
set open_pins [dict create]
foreach pin [get_pins u_port*/*] {
  if {[$pin net] eq "NULL"} {
    dict set open_pins [get_full_name $pin] 1
  }
}

# A trial without SPEF times ideal wires; the make targets name the files
set parasitics "ideal wires"
if {$::env(TOP_SPEF) ne "" || $::env(PORT_SPEF) ne ""} {
  read_cleanly read_spef $::env(TOP_SPEF)
  foreach port {0 1 2 3} {
    read_cleanly read_spef -path u_port$port $::env(PORT_SPEF)
  }
  set parasitics "SPEF"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port delays count from the mean register arrival only once the clocks
# are propagated, as after the tree is built
set ::clock_tree_built 1
set sdc constraints/psw_top.$mode.sdc
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  set sdc $::env(SDC_FILE)
}

read_cleanly read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's constraints see no path between the core clocks and PCLK, which
# meet only inside the partitions. Their crossings get the partition's own
# bound of one core period and no hold check.
foreach core_clock [get_clocks -quiet {CORE_PLL REFCLK}] {
  foreach port_clock [get_clocks -quiet {PCLK*}] {
    set_max_delay 7.272 -ignore_clock_latency -from $core_clock -to $port_clock
    set_max_delay 7.272 -ignore_clock_latency -from $port_clock -to $core_clock
    set_false_path -hold -from $core_clock -to $port_clock
    set_false_path -hold -from $port_clock -to $core_clock
  }
}
