#!/bin/sh
# Reset-domain check of a rasterizer netlist in OpenROAD \
PDK_ROOT="${PDK_ROOT:-/opt/pdk}" CHECK_NETLIST="${1:-build/flow/results/sky130hd/rasterizer/base/1_2_yosys.v}" openroad -no_init -no_splash -threads 2 -exit "$0" || { status=$?; echo "RESET DOMAINS FAIL: openroad ended with status $status"; exit $status; }; exit 0

set resets {rst_n clk aresetn aclk}
set clock_of_reset [dict create {*}$resets]

# Netlist
set netlist $::env(CHECK_NETLIST)
if {![file exists $netlist]} {
  puts "RESET DOMAINS FAIL: no netlist at $netlist"
  exit 1
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref
suppress_message ORD 2011
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_verilog $netlist
link_design rasterizer
set block [ord::get_db_block]

# Cell classes
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  } elseif {[regexp {__s?dlclkp_} $name]} {
    return gate
  } elseif {[regexp {__(s?e?df|sedf|dl[xr])} $name]} {
    return flop
  } elseif {[regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)} $name]} {
    return buffer
  }
  return logic
}

# A latch's GATE is its clock, a clock gate's GATE is its enable
proc is_clock_pin {iterm} {
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "GATE"} {
    return [expr {[cell_kind [$iterm getInst]] eq "flop"}]
  }
  return [regexp {^(CLK|CLK_N|GATE_N|clk[01])$} $pin]
}

proc is_async_pin {iterm} {
  return [regexp {^(RESET_B|SET_B)$} [[$iterm getMTerm] getName]]
}

proc signal_iterms {inst io} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $io} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Port behind a pin, through buffers, inverters and clock gates, or "" if none
proc source_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch [cell_kind $inst] {
      buffer {
        set iterm [lindex [signal_iterms $inst INPUT] 0]
      }
      gate {
        set iterm [$inst findITerm CLK]
      }
      default {
        return ""
      }
    }
  }
}

proc clock_domain {inst} {
  foreach iterm [signal_iterms $inst INPUT] {
    if {[is_clock_pin $iterm]} {
      return [source_port $iterm]
    }
  }
  return ""
}

# Flops cleared by each reset
set cleared [dict create]
set failures 0
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "flop"} {
    continue
  }
  foreach iterm [signal_iterms $inst INPUT] {
    if {[is_async_pin $iterm]} {
      set reset [source_port $iterm]
      if {[dict exists $clock_of_reset $reset]} {
        dict lappend cleared $reset $inst
      }
    }
  }
}

foreach {reset clock} $resets {
  set flops [expr {[dict exists $cleared $reset] ? [dict get $cleared $reset] : {}}]
  puts "$reset clears [llength $flops] flops asynchronously:"
  if {[llength $flops] == 0} {
    puts "RESET DOMAINS FAIL: no flop is cleared by $reset, so the netlist does not match the design"
    incr failures
  }
  foreach inst $flops {
    set domain [clock_domain $inst]
    puts [format "  %-50s %s" [$inst getName] $domain]
    if {$domain ne $clock} {
      puts "RESET DOMAINS FAIL: [$inst getName] is cleared by $reset but clocked by '$domain'"
      incr failures
    }
  }
}

# Logic cone of each cleared flop, up to the next storage element
# The cone must not reach a data, scan or enable input clocked from the other
# reset's clock, since the clear lands there at an arbitrary time in its cycle.
foreach {reset clock} $resets {
  set flops [expr {[dict exists $cleared $reset] ? [dict get $cleared $reset] : {}}]
  foreach source $flops {
    set seen [dict create]
    set reached 0
    set pending [signal_iterms $source OUTPUT]
    while {[llength $pending] > 0} {
      set pending [lassign $pending driver]
      set net [$driver getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set inst [$load getInst]
        if {[cell_kind $inst] in {buffer logic}} {
          lappend pending {*}[signal_iterms $inst OUTPUT]
        } elseif {![is_clock_pin $load] && ![is_async_pin $load]} {
          incr reached
          set domain [clock_domain $inst]
          if {$domain ne $clock} {
            puts "RESET DOMAINS FAIL: [$source getName] ($reset) reaches\
                  [$inst getName]/[[$load getMTerm] getName] on '$domain'"
            incr failures
          }
        }
      }
    }
    puts [format "%-52s reaches %6d storage inputs" [$source getName] $reached]
  }
}

if {$failures > 0} {
  puts "RESET DOMAINS FAIL: $failures violations in $netlist"
  exit 1
}
puts "RESET DOMAINS PASS: $netlist"
