source $::env(FLOW_DIR)/scripts/common.tcl

read_kit_lefs
read_slow_libs
read_verilog $build/synth.v
link_design $::env(TOP)
source $::env(FLOW_DIR)/scripts/rc.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# outline from synthesized area
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.48
set row_height 3.78
set core_side [expr {sqrt(($cell_area + $sram_area) / $::env(CORE_UTILIZATION))}]
# 30.24 um is the least multiple of both the site width and the row height
set core_step 30.24
set core_width [expr {round($core_side / $core_step) * $core_step}]
set core_height $core_width

# twelve pads a side on a whole-micron pitch between the corner cells
set pad_offset 140.0
set corner_size 180.0
set pads_per_side 12
set ring_start [expr {$pad_offset + $corner_size}]
set die_minimum [expr {max($core_width, $core_height) + 2 * $::env(CORE_TO_DIE_UM)}]
set pad_pitch [expr {int(ceil(($die_minimum - 2 * $ring_start) / $pads_per_side))}]
set die [expr {2 * $ring_start + $pads_per_side * $pad_pitch}]

set core_x [expr {round(($die - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die - $core_height) / 2 / $row_height) * $row_height}]
set core_x1 [expr {$core_x + $core_width}]
set core_y1 [expr {$core_y + $core_height}]

puts [format "cell area %.0f um2, SRAM area %.0f um2" $cell_area $sram_area]
puts [format "core %.2f x %.2f um at (%.2f %.2f), die %.0f um, pad pitch %d um" \
  $core_width $core_height $core_x $core_y $die $pad_pitch]

initialize_floorplan -die_area "0 0 $die $die" -core_area "$core_x $core_y $core_x1 $core_y1" -site CoreSite

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad ring
make_fake_io_site -name IOLibSite -width 1 -height $corner_size
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

set pad_order {
  IO_WEST  {IOVDD fe_data[7] fe_data[6] fe_data[5] fe_data[4] VSS fe_clk VDD fe_data[3] fe_data[2] fe_data[1] fe_data[0]}
  IO_SOUTH {IOVSS VDD test_mode scan_en clk_core rst_n VSS jtag_trst_n jtag_tck jtag_tms jtag_tdi jtag_tdo}
  IO_EAST  {irq fault VDD VSS spi_sclk spi_cs_n spi_mosi spi_miso VDD VSS IOVDD IOVSS}
  IO_NORTH {IOVSS VSS scan_out[5] scan_out[4] scan_out[3] VDD scan_out[2] scan_out[1] scan_out[0] IOVDD VSS VDD}
}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

dict for {supply master} $supply_masters {
  dict set supply_pads $supply {}
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  dict for {supply master} $supply_masters {
    if {$name eq $master} {
      dict lappend supply_pads $supply $inst
    }
  }
}
dict for {supply pads} $supply_pads {
  dict set supply_pads $supply [lsort -command compare_names $pads]
}

proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no top port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [$iterm getInst]
    }
  }
  error "port $port reaches no pad cell"
}

# west and north lists run against the row direction
dict for {row names} $pad_order {
  set slot 0
  foreach name $names {
    if {[dict exists $supply_masters $name]} {
      # each supply pad goes to the side that its instance name gives
      set side [string tolower [string range $row 3 end]]
      set rest [dict get $supply_pads $name]
      set index [lsearch -glob [lmap pad $rest {$pad getName}] "*_${side}_*"]
      if {$index < 0} {
        error "no $name pad named for the $side side"
      }
      set inst [lindex $rest $index]
      dict set supply_pads $name [lreplace $rest $index $index]
    } else {
      set inst [pad_of_port $block $name]
    }
    set center [expr {$ring_start + $pad_pitch * ($slot + 0.5)}]
    if {$row in {IO_WEST IO_NORTH}} {
      set center [expr {$die - $center}]
    }
    set half [expr {[[$inst getMaster] getWidth] / 2.0 / $dbu}]
    place_pad -row $row -location [expr {$center - $half}] [$inst getName]
    incr slot
  }
}
dict for {supply rest} $supply_pads {
  if {[llength $rest]} {
    error "[llength $rest] $supply pads left out of the order"
  }
}

place_corners sg13g2_Corner

# fillers close every gap, so no supply pad abuts another pad
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_cells

# place_bondpad draws each port on the bond pad's TopMetal2, above the top routing layer.
# Signal ports move to the same square on the pad's Metal5, which it also carries.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $port_layer {*}$box
    }
    $bpin setPlacementStatus $status
  }
}
remove_io_rows

# SRAM bands, south to north E0 to E2
set sram_width 784.48
set sram_height 118.78
set band [expr {$core_height / 3.0}]

proc grid {value} {
  return [expr {round($value / 0.005) * 0.005}]
}

proc place_sram {block engine memory x y orientation} {
  set inst [$block findInst "g_engine\\\[$engine\\\].u_engine.$memory.u_macro"]
  if {$inst eq "NULL"} {
    error "no SRAM g_engine\[$engine\].u_engine.$memory.u_macro"
  }
  place_macro -macro_name [$inst getName] -location [list [grid $x] [grid $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set west $core_x
set east [expr {$core_x1 - $sram_width}]

# SRAMs that sit back to back keep a seam between them: their array wells reach the
# facing outlines, so the seam is the wells' spacing, which NW.b1 sets (the plan's
# Floorplan section); their edge Metal2 shapes would otherwise also break M2.b
set seam [expr {$::env(SEAM_GAP_UM) / 2.0}]

set y0 $core_y
set y1 [expr {$core_y + $band - $sram_height - $seam}]
place_sram $block 0 u_state $west $y0 MX
place_sram $block 0 u_code_data $west $y1 R0
place_sram $block 0 u_code_pilot $east $y1 R0

set y0 [expr {$core_y + $band + $seam}]
set y1 [expr {$core_y + 2 * $band - $sram_height - $seam}]
place_sram $block 1 u_state $west $y0 MX
place_sram $block 1 u_code_data $west $y1 R0
place_sram $block 1 u_code_pilot $east $y1 R0

set y0 [expr {$core_y + 2 * $band + $seam}]
set y1 [expr {$core_y1 - $sram_height}]
place_sram $block 2 u_code_data $west $y0 MX
place_sram $block 2 u_code_pilot $east $y0 MX
place_sram $block 2 u_state $west $y1 R0

# no signal routing in the seams below Metal5, which crosses the SRAMs anyway
foreach {x0 x1 y} [list \
    $west [expr {$west + $sram_width}] [expr {$core_y + $band}] \
    $west [expr {$west + $sram_width}] [expr {$core_y + 2 * $band}] \
    $east [expr {$east + $sram_width}] [expr {$core_y + 2 * $band}]] {
  foreach layer {Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {round($x0 * $dbu)}] [expr {round(($y - $seam) * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round(($y + $seam) * $dbu)}]
  }
}

# keep-out for the dose monitor
set keepout $::env(KEEPOUT_UM)
set keepout_box [list [expr {$core_x1 - $keepout}] [expr {$core_y1 - $keepout}] $core_x1 $core_y1]
create_blockage -region $keepout_box
lassign $keepout_box kx0 ky0 kx1 ky1
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($kx0 * $dbu)}] [expr {round($ky0 * $dbu)}] [expr {round($kx1 * $dbu)}] [expr {round($ky1 * $dbu)}]
}

# rows, with a halo around every SRAM
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)

# cut_rows leaves the keep-out's rows, which would carry Metal1 followpins into it
set keepout_west [expr {round($kx0 * $dbu)}]
set keepout_south [expr {round($ky0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $keepout_west || [$box yMax] <= $keepout_south} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_west - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites $spacing
  }
}

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

report_design_area
write_db $build/2_floorplan.odb
status [format "floorplan: core %.0f um, die %.0f um, pad pitch %d um" $core_width $die $pad_pitch]
