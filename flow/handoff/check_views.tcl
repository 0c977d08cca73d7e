# Hand-off views read back

source flow/handoff/wrapper.tcl
source flow/handoff/geometry.tcl
set views_dir $::env(HANDOFF_VIEWS)
set part $::env(HANDOFF_PART)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set failures 0

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "handoff-check: ok   $message"
  } else {
    incr ::failures
    puts "handoff-check: FAIL $message"
  }
}

proc read_kit {} {
  global platform_dir sram_dir srams
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
    read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
  }
}

switch $part {
  netlist - power {
    # Link a netlist against the kit
    set netlist [dict get {netlist tsi.v power tsi_power.v} $part]
    puts "handoff-check: $views_dir/$netlist against the kit"
    read_kit

    # Quiet the warning on every supply connection of the power netlist. The
    # timer links cells by their Liberty, which has no supply ports.
    if {$part eq "power"} {
      suppress_message STA 201
    }
    read_verilog $views_dir/$netlist
    link_design tsi
    set block [ord::get_db_block]
    set instances [llength [$block getInsts]]
    expect {$instances > 0} "$netlist links with $instances instances"
    set macros [llength [lmap instance [$block getInsts] { expr {[[$instance getMaster] isBlock] ? $instance : [continue]} }]]
    expect {$macros == 9} "$netlist holds the nine SRAMs ($macros)"

    # Every supply pin of the power netlist is tied to a supply port. The
    # timer leaves these connections out, so they are read from the text.
    if {$part eq "power"} {
      set supplies {}
      foreach library [[ord::get_db] getLibs] {
        foreach lib_master [$library getMasters] {
          foreach mterm [$lib_master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
              dict lappend supplies [$lib_master getName] [$mterm getName]
            }
          }
        }
      }
      set channel [open $views_dir/$netlist]
      set text [read $channel]
      close $channel
      set checked 0
      set open {}
      foreach statement [split $text ";"] {
        if {![regexp {^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)\s*$} $statement -> lib_master name body] ||
            ![dict exists $supplies $lib_master]} {
          continue
        }
        incr checked
        set connections {}
        foreach {match pin net} [regexp -all -inline {\.(\\\S+ |\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
          dict set connections [string trimleft [string trim $pin] \\] $net
        }
        foreach pin [dict get $supplies $lib_master] {
          if {![dict exists $connections $pin] || [dict get $connections $pin] ni {VDD VSS}} {
            lappend open [string trim $name]/$pin
          }
        }
      }
      expect {$checked == $instances} "$checked of $instances instances have supply pins in $netlist"
      expect {![llength $open]} "every supply pin is tied to VDD or VSS ([llength $open] not: [lrange $open 0 4])"
    }
  }
  abstract {
    # Compare the abstract with the database it was written from
    set database $::env(HANDOFF_DB)
    puts "handoff-check: $views_dir/tsi.lef against $database"
    read_db $database
    read_lef -library $views_dir/tsi.lef
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster tsi]
    expect {$master ne "NULL"} "the abstract holds the macro tsi"
    set die [$block getDieArea]
    expect {[$master getType] eq "BLOCK"} "class [$master getType]"
    expect {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]} \
      "size [$master getWidth] x [$master getHeight] equals the die"

    # Pins: the same ports, each shape on the database's layer and box
    set sides {
      west {ing_data* ing_valid ing_sync}
      east {egr_data* egr_valid egr_sync}
      north {ring_in_* ring_out_* clk_ring rst_ring_n}
      south {clk_core clk_scan rst_core_n test_mode scan_en scan_in* scan_out*}
    }
    set pin_shapes {}
    set names {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      lappend names $name
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        expect 0 "$name is a port of the block"
        continue
      }
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          dict lappend pin_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set wanted {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend wanted [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[lsort $shapes] ne [lsort $wanted]} {
        expect 0 "$name has the database's pin shapes"
      }
      set type [$mterm getSigType]
      if {$type in {POWER GROUND}} {
        set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
        expect {$layers eq "TopMetal1" && $type eq [$bterm getSigType]} "$name is a $type pin on $layers ([llength $shapes] shapes)"
        continue
      }
      lassign [lindex $shapes 0] layer x0 y0 x1 y1
      set side [expr {$x0 == 0 ? "west" : $x1 == [$master getWidth] ? "east" :
                      $y1 == [$master getHeight] ? "north" : $y0 == 0 ? "south" : "inside"}]
      set wanted_side ""
      dict for {edge patterns} $sides {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set wanted_side $edge
          }
        }
      }
      if {$side ne $wanted_side || $layer ni {Metal2 Metal3}} {
        expect 0 "$name is on $layer at the $side edge, wanted Metal2 or Metal3 at the $wanted_side edge"
      }
    }
    set ports [lmap bterm [$block getBTerms] { $bterm getName }]
    expect {[lsort $names] eq [lsort $ports]} "the abstract has the block's [llength $ports] ports as pins"

    # Obstructions: every routing layer of the block except within a pitch
    # of its pins, none on TopMetal2, and none over a pin on its layer
    set box [list 0 0 [$master getWidth] [$master getHeight]]
    set obstructions {}
    set overlaps {}
    foreach shape [$master getObstructions] {
      set layer [[$shape getTechLayer] getName]
      set rectangle [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      dict lappend obstructions $layer $rectangle
      if {[dict exists $pin_shapes $layer]} {
        foreach pin [dict get $pin_shapes $layer] {
          lassign $pin x0 y0 x1 y1
          if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
            lappend overlaps "$layer ($x0 $y0)"
          }
        }
      }
    }
    set block_area [area [list $box]]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      set covered [expr {[dict exists $obstructions $layer] ? [area [dict get $obstructions $layer]] : 0.0}]
      set opened 0.0
      if {[dict exists $pin_shapes $layer]} {
        set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
        set opened [expr {$block_area - [area [free_rectangles $box [notches $box [dict get $pin_shapes $layer] $pitch]]]}]
      }
      set uncovered [expr {$block_area - $covered}]
      expect {$covered <= $block_area && $uncovered <= $opened + 1.0} \
        [format "%s is obstructed but for %.1f um2, of which %.1f um2 lie within a pitch of its pins" \
          $layer [expr {$uncovered / 1e6}] [expr {min($uncovered, $opened) / 1e6}]]
    }
    expect {![dict exists $obstructions TopMetal2]} "nothing is obstructed on TopMetal2"
    expect {![llength $overlaps]} "no obstruction covers a pin ([llength $overlaps]: [lrange $overlaps 0 3])"
  }
  chip {
    # Instantiate the block by its abstract and its slow model, as the chip does
    puts "handoff-check: $views_dir/tsi.lef and $views_dir/tsi_slow_func.lib in a chip-level wrapper"
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $views_dir/tsi.lef
    read_liberty $views_dir/tsi_slow_func.lib
    set wrapper $views_dir/check/tsi_chip.v
    file mkdir [file dirname $wrapper]
    write_wrapper $views_dir/tsi.v $wrapper
    read_verilog $wrapper
    link_design tsi_chip
    set block [ord::get_db_block]
    set instance [$block findInst u_tsi]
    set connected [llength [lmap iterm [$instance getITerms] { expr {[$iterm getNet] ne "NULL" ? $iterm : [continue]} }]]
    expect {$connected == [llength [$instance getITerms]] - 2} \
      "u_tsi links with its signal pins connected ($connected of [llength [$instance getITerms]], the supplies aside)"
    expect {[llength [get_lib_cells */tsi]] == 1} "the model gives the cell tsi"

    # Place the block 30 um inside a die and find the router's access to its pins
    set master [$instance getMaster]
    set width [expr {[$master getWidth] / 1000.0 + 60}]
    set height [expr {[$master getHeight] / 1000.0 + 60}]
    initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 10 10 [expr {$width - 10}] [expr {$height - 10}]] \
      -site CoreSite
    place_inst -name u_tsi -location {30 30} -status FIRM
    source $platform_dir/make_tracks.tcl
    place_pins -hor_layers Metal3 -ver_layers Metal2
    pin_access
    puts "handoff-check: ok   the router finds access to every pin of u_tsi"

    # Join the supply pins from TopMetal2 straps as the integration notes
    # plan them: 10 um wide, VDD and VSS 75 um apart, 150 um for each net
    foreach {name type} {VDD POWER VSS GROUND} {
      set net [odb::dbNet_create $block $name]
      $net setSpecial
      $net setSigType $type
    }
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -power VDD -ground VSS
    define_pdn_grid -name chip -starts_with POWER
    add_pdn_stripe -grid chip -layer TopMetal2 -width 10 -spacing 65 -pitch 150 -offset 67.5
    define_pdn_grid -macro -name tsi -instances u_tsi -starts_with POWER -halo 0
    add_pdn_connect -grid tsi -layers {TopMetal1 TopMetal2}
    pdngen

    # Count the vias that land on each supply pin shape
    set vias {}
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            lappend vias [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set bare {}
    set shapes 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr shapes
          set x0 [expr {[$box xMin] + 30000}]
          set x1 [expr {[$box xMax] + 30000}]
          set found 0
          foreach via $vias {
            lassign $via name via_x0 via_y0 via_x1 via_y1
            if {$name eq [$mterm getName] && $via_x0 >= $x0 && $via_x1 <= $x1} {
              incr found
            }
          }
          if {!$found} {
            lappend bare "[$mterm getName] at x [expr {$x0 / 1000.0}]"
          }
        }
      }
    }
    expect {[llength $vias] > 0 && ![llength $bare]} \
      "pdngen joins all $shapes supply pin shapes from TopMetal2 with [llength $vias] vias ([llength $bare] without: [lrange $bare 0 3])"
  }
  default {
    error "handoff-check: unknown part $part"
  }
}

if {$failures} {
  puts "handoff-check: FAIL $failures checks of the $part view failed"
  exit 1
}
puts "handoff-check: the $part view reads back"
