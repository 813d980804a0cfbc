# PIN PLAN
# Every port is placed by its interface. DFI bits are grouped by device as the PHY's lanes
# run, read and write bits of one device side by side, devices 0 to 4 west of the keep-out
# and 5 to 9 east of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$block getTech]

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

proc bus_width {name} {
  set width 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      set width [expr {max($width, $bit + 1)}]
    }
  }
  return $width
}

# Ports of one interface in the order given, buses by bit.
proc ports_of {names} {
  set ports {}
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] ne "NULL"} {
      lappend ports $name
    } elseif {[set width [bus_width $name]] > 0} {
      lappend ports {*}[bits $name $width]
    } else {
      error "pin plan names $name, which the design lacks"
    }
  }
  return $ports
}

# Spread pins evenly from one end of a stretch to the other, each on a routing track.
proc place_along {edge ports from to} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical pin_length dbu tech
  set count [llength $ports]
  if {!$count} return
  if {$edge in {south north}} { set layer_name $pin_layer_vertical } else { set layer_name $pin_layer_horizontal }
  set layer [$tech findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$edge in {south north}} {
    set pitch [expr {[um [lindex [$grid getGridPatternX 0] 2]]}]
    set offset [um [lindex [$grid getGridPatternX 0] 0]]
  } else {
    set pitch [expr {[um [lindex [$grid getGridPatternY 0] 2]]}]
    set offset [um [lindex [$grid getGridPatternY 0] 0]]
  }
  set width [um [$layer getWidth]]
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $pitch} { error "$count pins on the $edge edge need [expr {2 * $pitch * $count}] um, $from to $to gives [expr {$to - $from}]" }
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $along [expr {$pin_length / 2}]]; set size [list $width $pin_length] }
      north { set location [list $along [expr {$die_height - $pin_length / 2}]]; set size [list $width $pin_length] }
      west  { set location [list [expr {$pin_length / 2}] $along]; set size [list $pin_length $width] }
      east  { set location [list [expr {$die_width - $pin_length / 2}] $along]; set size [list $pin_length $width] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -placed_status
    incr index
  }
}

# DFI
proc device_bits {device} {
  set names {}
  for {set beat 0} {$beat < 8} {incr beat} {
    for {set lane 0} {$lane < 4} {incr lane} {
      set bit [expr {40 * $beat + 4 * $device + $lane}]
      lappend names "dfi_rddata\[$bit\]" "dfi_wrdata\[$bit\]"
    }
  }
  return $names
}

set dfi_west {}
for {set device 0} {$device < 5} {incr device} { lappend dfi_west {*}[device_bits $device] }
lappend dfi_west dfi_rddata_valid mclk
set dfi_east [list mrst_n dfi_wrdata_en]
for {set device 5} {$device < 10} {incr device} { lappend dfi_east {*}[device_bits $device] }

set beside 1.0                              ;# gap between the keep-out and its nearest pins
place_along south $dfi_west [expr {$core_left + $beside}] [expr {$keepout_left - $beside}]
place_along south $dfi_east [expr {$keepout_right + $beside}] [expr {$core_right - $beside}]

# HOST AND CLIENTS
set north [ports_of {
  host_wreq_valid host_wreq_ready host_wreq_addr host_wreq_id host_wreq_last host_wreq_data
  host_wreq_strb host_wreq_tag host_wreq_key host_wreq_dir
  host_wrsp_valid host_wrsp_ready host_wrsp_id host_wrsp_err
  host_rreq_valid host_rreq_ready host_rreq_addr host_rreq_id
  host_rrsp_valid host_rrsp_ready host_rrsp_id host_rrsp_addr host_rrsp_last host_rrsp_data
  host_rrsp_tag host_rrsp_key host_rrsp_dir host_rrsp_status
  clt_tag_valid clt_tag_ready clt_tag_addr clt_tag_value clt_tag_done
  clt_key_valid clt_key_ready clt_key_addr clt_key_value clt_key_done
  clt_dir_valid clt_dir_ready clt_dir_addr clt_dir_value clt_dir_done
}]
place_along north $north $core_left $core_right

# SCHEDULER AND REGISTERS
# These run over the back of the write buffer column, in its upper half near the tracker.
set west [ports_of {
  sch_req_valid sch_req_ready sch_req_write sch_req_addr sch_req_tag
  sch_cmd_valid sch_cmd_write sch_cmd_tag
  reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata reg_err reg_irq
  cfg_clk cfg_rst_n
}]
place_along west [lreverse $west] [expr {($core_bottom + $core_top) / 2}] $core_top

# TEST
set east [ports_of {scan_en test_mode scan_in scan_out}]
place_along east $east [expr {$core_bottom + $core_height / 4}] [expr {$core_top - $core_height / 4}]

# Every port has its place in the plan.
set placed [concat $dfi_west $dfi_east $north $west $east]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} { error "port [$bterm getName] has no place in the pin plan" }
}
