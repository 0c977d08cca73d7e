# ECO 2 final views

source flow/open.tcl
source flow/eco2_common.tcl
set out build/eco2/flow
set reports $out/reports
set chains_file [setting ECO2_SCAN_CHAINS build/flow/reports/scan_chains.txt]

proc say {message} {
  puts "eco2: $message"
  flush stdout
}

# The ECO's gap term passes the valid stage while scan_en is high, because
# its gap_fill input is blocked in shift, so a chain may run through it:
# the OR's inverter, then the NOR's stage input
proc gap_term_cells {} {
  global reports
  set cells {}
  set channel [open $reports/eco_cells.txt]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] name master function
    dict set cells $function $name
  }
  close $channel
  foreach function {"valid stage OR gap_fill" "valid stage NOR gap_fill"} {
    if {![dict exists $cells $function]} {
      error "$reports/eco_cells.txt has no cell for $function"
    }
  }
  return [list [dict get $cells "valid stage OR gap_fill"] [dict get $cells "valid stage NOR gap_fill"]]
}

# Follow a net back through buffers and delay cells to its driver, and
# return it as an instance/pin or PIN/port name
proc scan_source {net} {
  lassign [gap_term_cells] gap_or gap_nor
  for {set hops 0} {$hops < 8} {incr hops} {
    if {$net eq "NULL"} {
      return "nothing"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "PIN/[$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "nothing"
    }
    set inst [$driver getInst]
    if {[$inst getName] eq $gap_or} {
      set nor [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
      if {[$nor getName] ne $gap_nor} {
        return "[$inst getName]/[[$driver getMTerm] getName]"
      }
      set net [[$nor findITerm A] getNet]
      continue
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "a chain of buffers"
}

# Trace release 1.3's scan chains through the ECO database and write them
# again for its scan check. The ECO adds no scan flop, since the spare flop
# has no scan pins, so every chain must be as it was.
proc check_scan_chains {block} {
  global chains_file reports
  set channel [open $chains_file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set members {}
  foreach line $lines {
    if {[string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
      error "unparsed line in $chains_file: $line"
    }
    dict lappend members $chain $name
  }
  set broken {}
  dict for {chain names} $members {
    set expected "PIN/scan_in\[$chain\]"
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend broken "chain $chain: $name is missing"
        break
      }
      set input [expr {[$inst findITerm SCD] ne "NULL" ? "SCD" : "D"}]
      set source [scan_source [[$inst findITerm $input] getNet]]
      if {$source ne $expected} {
        lappend broken "chain $chain: $name/$input comes from $source, not $expected"
      }
      set expected $name/Q
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set last [scan_source [$port getNet]]
    if {$last ne $expected} {
      lappend broken "chain $chain: scan_out\[$chain\] comes from $last, not $expected"
    }
  }
  if {[llength $broken]} {
    error "[llength $broken] scan links differ from $chains_file: [join [lrange $broken 0 4] {; }]"
  }
  set channel [open $reports/scan_chains.txt w]
  puts $channel [join $lines \n]
  close $channel
  say "[dict size $members] scan chains of $chains_file traced in the ECO database, written to $reports/scan_chains.txt"
}

proc finish {} {
  global out reports
  read_db $out/6_2_route.odb
  set block [ord::get_db_block]
  check_placement -verbose

  # Count the router's markers and the antenna violations
  set channel [open $reports/eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  set antennas [check_antennas -report_file $reports/final_antennas.rpt]
  say "$markers routing markers, $antennas antenna violations"
  if {$markers || $antennas} {
    error "the routed database has $markers routing markers and $antennas antenna violations"
  }
  check_scan_chains $block

  # Write the database with its DEF and netlist. The fill is release 1.3's
  # own, which the ECO keeps.
  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/6_final.v
  say "wrote $out/6_final.odb, .def and .v"
}

if {[catch finish message]} {
  say "FAIL $message"
  exit 1
}
