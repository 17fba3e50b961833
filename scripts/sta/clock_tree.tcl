# ============================================================================
# clock_tree.tcl
# Clock insertion and skew across both levels
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Registers and SRAM clock pins in the fanout of a clock pin. Buffers and
# clock gates pass the clock on and are no sinks themselves.
proc clock_sinks {start} {
  set sinks {}
  set queue [list $start]
  set seen [dict create $start 1]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set passes 0
    set clocked 0
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge is_disabled_constant] || [$edge is_disabled_constraint] || [$edge is_disabled_loop]} {
        continue
      }
      set role [$edge role]
      set target [$edge to_pin]
      if {$role eq "wire" || ($role in {combinational "Latch En to Q" "Reg Clk to Q"} && [sta::is_clock $target])} {
        if {$role ne "wire"} {
          set passes 1
        }
        if {![dict exists $seen $target]} {
          dict set seen $target 1
          lappend queue $target
        }
      } elseif {$role in {"Reg Clk to Q" "Latch En to Q" setup hold recovery removal}} {
        set clocked 1
      }
    }
    $edges finish
    if {$clocked && !$passes} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

# Arrivals are the late arrivals of the rising edge at each sink, with the
# SDC's derates. Insertion is the latest of them, counted from the clock's
# block pin, and skew is the latest minus the earliest over the same sinks.
set failures 0
file mkdir $::env(OUT_DIR)
set figures [open $::env(OUT_DIR)/clock_tree.$mode.$corner.figures w]

proc judge {clock source sinks insertion_limit skew_limit} {
  set arrivals {}
  set strays {}
  foreach pin $sinks {
    set names {}
    foreach found [get_property $pin clocks] {
      lappend names [get_name $found]
    }
    if {$names ne [list $clock]} {
      lappend strays "[get_full_name $pin] ([join $names /])"
      continue
    }
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set passed [expr {[llength $arrivals] > 0 && [llength $strays] == 0}]
  if {[llength $arrivals]} {
    lassign [lindex $arrivals end] latest latest_pin
    lassign [lindex $arrivals 0] earliest earliest_pin
    set skew [expr {$latest - $earliest}]
    if {$latest > $insertion_limit || $skew > $skew_limit} {
      set passed 0
    }
    set text [format "%5d sinks  arrival max %6.3f min %6.3f  insertion %6.3f (limit %.1f)  skew %6.3f (limit %.1f)" \
      [llength $arrivals] $latest $earliest $latest $insertion_limit $skew $skew_limit]
  } else {
    set text "no sink carries $clock"
  }
  if {[llength $strays]} {
    append text ", [llength $strays] sinks on another clock or none, such as [lindex $strays 0]"
  }
  set line [format "clock_tree: %-4s %-5s %-4s %-8s from %-13s %s" \
    [expr {$passed ? "PASS" : "FAIL"}] $::mode $::corner $clock $source $text]
  puts $line
  puts $::figures $line
  if {[llength $arrivals]} {
    puts $::figures "  latest   $latest_pin"
    puts $::figures "  earliest $earliest_pin"
  }
  if {!$passed} {
    incr ::failures
  }
}

# Core clock from its block pin through the glitch-free and scan muxes to
# every register and SRAM read clock of the top and the four partitions
set core_clock [dict get {gen2 CORE_PLL gen1 REFCLK} $mode]
set core_source [dict get {gen2 core_pll_clk gen1 refclk} $mode]
set core_sinks [clock_sinks [get_pins u_clock_root.u_scan_mux.u_cell/X]]

# A known fault, to show that the check catches it: the core clock reaches
# its block pin 6 ns late
if {[info exists ::env(PLANT)] && $::env(PLANT) eq "late-clock"} {
  set_clock_latency -source 6.0 [get_clocks $core_clock]
  puts "note: planted fault: $core_clock with 6 ns source latency"
}

judge $core_clock $core_source $core_sinks 5.1 0.6

# Each PCLK to its own partition's registers and SRAM write clocks
foreach port {0 1 2 3} {
  judge PCLK$port p${port}_pclk [clock_sinks [sta::get_port_pin [get_ports p${port}_pclk]]] 2.7 0.5
}

close $figures
if {$failures} {
  exit 1
}
