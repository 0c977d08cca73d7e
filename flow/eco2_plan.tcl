# ECO 2 plan and queries shared by the study and the edit

# Pin name as OpenSTA writes it
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_iterm {block name} {
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "eco2: no instance for $name"
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "-"
  }
  return "[iterm_name $driver] [[[$driver getInst] getMaster] getName]"
}

# Net on an instance pin, by pin name
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Driving instance of a net
proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco2: [$net getName] has no driver"
  }
  return [$driver getInst]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    error "eco2: [$inst getName] is [master_of $inst], not $pattern"
  }
  return $inst
}

# Shapes and vias of a net's wiring, counted by layer or via name
proc net_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict incr layers [[$decoder getTechVia] getName]
    } elseif {![catch {$decoder getLayer} layer] && $layer ne "NULL"} {
      dict incr layers [$layer getName]
    }
  }
  return $layers
}

# Manhattan distance between two pins' instances
proc pin_distance {block from to} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [[[find_iterm $block $from] getInst] getLocation] x1 y1
  lassign [[[find_iterm $block $to] getInst] getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
}

proc is_register {inst} {
  return [string match "sg13g2_*df*" [master_of $inst]]
}

# Register pins and ports that a pin reaches through logic
proc forward_registers {iterm} {
  set ends {}
  set seen {}
  set queue [list $iterm]
  while {[llength $queue]} {
    set queue [lassign $queue load]
    set inst [$load getInst]
    if {[is_register $inst]} {
      lappend ends [iterm_name $load]
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach next [net_loads [$output getNet]] {
        lappend queue $next
      }
      foreach bterm [[$output getNet] getBTerms] {
        lappend ends "port [$bterm getName]"
      }
    }
  }
  return [lsort -unique $ends]
}

# True where every endpoint is an egr_data input or a scan input, which the
# shift-mode block of the gap term leaves at the stage alone
proc inside_gap_cones {ends} {
  if {![llength $ends]} {
    return 0
  }
  set data 0
  foreach end $ends {
    if {[string match {u_egress.egr_data*/D} $end]} {
      incr data
    } elseif {![string match */SCD $end]} {
      return 0
    }
  }
  return [expr {$data > 0}]
}

# Worst setup slack of paths through a pin
proc slack_through {iterm} {
  set paths [find_timing_paths -through [get_pins [iterm_name $iterm]] -path_delay max]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Root of a buffer tree: walk up through buffers to the net a logic cell drives
proc buffer_tree_root {net} {
  while {1} {
    set inst [driver_inst $net]
    if {![string match "sg13g2_buf_*" [master_of $inst]]} {
      return $net
    }
    set net [pin_net $inst A]
  }
}

# Spare cluster whose flop lies nearest a point in database units
proc nearest_cluster {block x y} {
  set best ""
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_dfrbp_0$} [$inst getName] -> cluster]} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  return $best
}

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# The plan of ECO 2 on release 1.3's final database: what each new gate taps
# and drives, found from the registers that the RTL names
proc eco2_plan {block} {
  set plan {}

  # Table port registers and the cluster beside them
  set idle_code {}
  foreach bit {0 1 2 3 4 5 6 7} {
    lappend idle_code [$block findInst "u_table_port.idle_code\\\[$bit\\\]\$_DFFE_PN1P_"]
  }
  set table_cluster [nearest_cluster $block {*}[centroid $idle_code]]
  set flop ${table_cluster}_dfrbp_0
  dict set plan flop $flop
  dict set plan table_cluster $table_cluster

  # Write select, active low, at the root of its buffer tree (R34)
  set hold_gate [expect_master [driver_inst [pin_net [lindex $idle_code 0] D]] sg13g2_o21ai_1]
  set write_n [buffer_tree_root [pin_net $hold_gate A2]]
  set write_data [pin_net [$block findInst "u_table_port.request_wdata\\\[8\\\]\$_DFFE_PP_"] Q]

  # Core reset: the idle code registers' reset net with the most room
  set reset ""
  foreach inst $idle_code {
    set net [pin_net $inst RESET_B]
    if {$reset eq "" || [llength [net_loads $net]] < [llength [net_loads $reset]]} {
      set reset $net
    }
  }

  # IDLE_CODE read select, low: bit 0's read term is nor2(stored bit, select
  # low), and the select itself already drives eight loads (R34)
  set select ""
  foreach load [net_loads [pin_net [lindex $idle_code 0] Q]] {
    set inst [$load getInst]
    if {[master_of $inst] ne "sg13g2_nor2_1"} {
      continue
    }
    set other [expr {[[$load getMTerm] getName] eq "A" ? "B" : "A"}]
    if {[master_of [driver_inst [pin_net $inst $other]]] eq "sg13g2_inv_1"} {
      set select [pin_net $inst $other]
    }
  }
  if {$select eq ""} {
    error "eco2: no IDLE_CODE read select found"
  }

  # Register side of bridge_rdata[8], ahead of the lane data select. The
  # register data net itself runs on Metal5, so the term joins one input of
  # the nand2 that forms it (R35).
  set response [$block findInst "u_table_port.bridge_rdata\\\[8\\\]\$_DFFE_PP_"]
  set response_gate [expect_master [driver_inst [pin_net $response D]] sg13g2_a22oi_1]
  set register_gate [expect_master [driver_inst [pin_net $response_gate B1]] sg13g2_a21oi_1]
  set register_or [expect_master [driver_inst [pin_net $register_gate A2]] sg13g2_nand2_1]
  set register_term [pin_net $register_or A]
  dict set plan readback_pin [$register_or findITerm A]
  dict set plan lane_pin [$response_gate findITerm B2]
  dict set plan readback_d [$response findITerm D]

  # Valid stage loads inside egr_data's cones (R33). Its buffer also feeds a
  # scan input, so the new term is blocked while scan_en is high and the
  # chain still shifts the stage alone.
  set stage [pin_net [$block findInst "u_egress.valid_stage\\\[5\\\]\$_DFF_P_"] Q]
  set stage_loads {}
  set stage_insts {}
  foreach load [net_loads $stage] {
    if {[inside_gap_cones [forward_registers $load]]} {
      lappend stage_loads [iterm_name $load]
      lappend stage_insts [$load getInst]
    }
  }
  dict set plan stage_nets [list $stage]
  dict set plan stage_loads $stage_loads
  set egress_cluster [nearest_cluster $block {*}[centroid $stage_insts]]
  dict set plan egress_cluster $egress_cluster

  # Scan enable: the leaf of its tree nearest the egress cluster with room
  # and no Metal5 in its wiring
  lassign [[$block findInst ${egress_cluster}_nor2_0] getLocation] cluster_x cluster_y
  set scan_enable ""
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength [net_loads $net]] < 8} {
      set layers [net_layers $net]
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
      if {![dict exists $layers Metal5] && ($scan_enable eq "" || $distance < $best)} {
        set scan_enable $net
        set best $distance
      }
    }
    foreach load [net_loads $net] {
      if {[string match "sg13g2_buf_*" [master_of [$load getInst]]]} {
        lappend queue [pin_net [$load getInst] X]
      }
    }
  }

  # Clock leaf: an ungated core leaf beside the flop, chosen by the study
  set leaf [$block findNet clknet_5_7__leaf_clock_free_deck_1_1_net]
  dict set plan leaf [$leaf getName]

  # Spares and their functions
  dict set plan spares [list \
    "gap_fill register" $flop \
    "gap_fill hold mux" ${table_cluster}_mux2_0 \
    "bit 8 read term" ${table_cluster}_nor2_0 \
    "bit 8 register terms, inverted" ${table_cluster}_inv_0 \
    "bit 8 register terms with read term" ${table_cluster}_nor2_1 \
    "gap_fill outside shift" ${egress_cluster}_nor2_0 \
    "valid stage NOR gap_fill" ${egress_cluster}_nor2_1 \
    "valid stage OR gap_fill" ${egress_cluster}_inv_0]

  # Existing nets that gain or lose pins, with the change in their loads
  set tapped [list \
    "write select low" $write_n 1 \
    "request_wdata[8]" $write_data 1 \
    "core reset" $reset 1 \
    "clock leaf" $leaf 1 \
    "IDLE_CODE read select low" $select 1 \
    "register terms of bit 8" $register_term 0 \
    "valid stage" $stage [expr {1 - [llength $stage_loads]}] \
    "scan enable leaf" $scan_enable 1]
  # Tie nets that lose the used spares' inputs
  set ties {}
  foreach {function name} [dict get $plan spares] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict incr ties [[$iterm getNet] getName] -1
      }
    }
  }
  dict for {name change} $ties {
    lappend tapped "spare tie" [$block findNet $name] $change
  }
  dict set plan tapped $tapped

  # Connections of the new gates, from driver pin to load pin
  dict set plan wires [list \
    [iterm_name [$write_n getFirstOutput]] ${table_cluster}_mux2_0/S \
    [iterm_name [$write_data getFirstOutput]] ${table_cluster}_mux2_0/A0 \
    $flop/Q ${table_cluster}_mux2_0/A1 \
    ${table_cluster}_mux2_0/X $flop/D \
    [iterm_name [$reset getFirstOutput]] $flop/RESET_B \
    [iterm_name [$leaf getFirstOutput]] $flop/CLK \
    [iterm_name [$select getFirstOutput]] ${table_cluster}_nor2_0/A \
    $flop/Q_N ${table_cluster}_nor2_0/B \
    [iterm_name [$register_term getFirstOutput]] ${table_cluster}_inv_0/A \
    ${table_cluster}_inv_0/Y ${table_cluster}_nor2_1/A \
    ${table_cluster}_nor2_0/Y ${table_cluster}_nor2_1/B \
    ${table_cluster}_nor2_1/Y [iterm_name [$register_or findITerm A]] \
    $flop/Q_N ${egress_cluster}_nor2_0/A \
    [iterm_name [$scan_enable getFirstOutput]] ${egress_cluster}_nor2_0/B \
    [iterm_name [$stage getFirstOutput]] ${egress_cluster}_nor2_1/A \
    ${egress_cluster}_nor2_0/Y ${egress_cluster}_nor2_1/B \
    ${egress_cluster}_nor2_1/Y ${egress_cluster}_inv_0/A]
  foreach load $stage_loads {
    dict lappend plan wires ${egress_cluster}_inv_0/Y $load
  }
  return $plan
}
