# Hand-off timing session

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Cell views, SRAM views, SPEF suffix and supply voltage of each corner
set corner_views {
  slow    {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C _slow 1.08}
  typical {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C   ""    1.20}
  fast    {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C _fast 1.32}
}

proc corner_view {corner field} {
  set index [lsearch -exact {cells macros spef volts} $field]
  return [lindex [dict get $::corner_views $corner] $index]
}

# Read one corner's views, the final database and that corner's SPEF. The
# SPEF is read ahead of the constraints, as sign-off reads it, so that the
# port budgets measure the clock arrival on the extracted wires.
proc open_block {database spef_base corner} {
  global platform_dir sram_dir srams
  read_liberty $platform_dir/lib/[corner_view $corner cells].lib
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_[corner_view $corner macros].lib
  }
  read_db $database
  set spef $spef_base[corner_view $corner spef].spef
  puts "handoff: parasitics from $spef"
  read_spef $spef
}

# Read a mode's constraints with the tree built, holding back the commands
# named in held. The views and their checks leave out the port drivers,
# because write_timing_model would count the clock port's driver into every
# arc, so each arc starts from a sharp edge at its pin. The calls held back
# are kept in ::held_calls.
proc read_mode {sdc {held set_driving_cell}} {
  set ::held_calls {}
  foreach command $held {
    rename ::$command ::handoff_$command
    proc ::$command {args} "lappend ::held_calls \[list $command \$args\]"
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach command $held {
    rename ::$command {}
    rename ::handoff_$command ::$command
  }
  set_propagated_clock [all_clocks]
  puts "handoff: $sdc read without [join $held { and }]"
}

# Replay the held calls of one command
proc apply_held {command} {
  foreach call $::held_calls {
    if {[lindex $call 0] eq $command} {
      $command {*}[lindex $call 1]
    }
  }
}
