# --------------------------------------------------------------------
# scan_replace.tcl
# Swap every flip-flop for its SDFH scan twin
# --------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_term [$block findBTerm scan_en]
if { $scan_en_term == "NULL" } {
  utl::error FLW 901 "scan_replace: no scan_en port"
}
set scan_en_net [$scan_en_term getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

# --------------------------------------------------------------------
# Flip-flops by master name
# --------------------------------------------------------------------

# DFFHQNx1..3 map one to one. DFFHQx4 has Q, so its twin SDFHx4 gets an
# inverter on the output. Flops with an asynchronous set or reset and
# negative-edge flops have no scan twin here, so they stop the flow.
set flops {}
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  set name [$master getName]
  if { [regexp {^DFFHQN?x[1-4]_ASAP7_75t_(R|L|SL)$} $name] } {
    lappend flops $inst
  } elseif { [regexp {^(DFFASRHQN|DFFLQN?)x} $name] } {
    lappend refused "[$inst getName] ($name)"
  }
}
if { [llength $refused] > 0 } {
  utl::error FLW 902 "scan_replace: [llength $refused] flops without a scan twin: [lrange $refused 0 9]"
}

# --------------------------------------------------------------------
# Replace
# --------------------------------------------------------------------

proc scan_pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    return "NULL"
  }
  return [$iterm getNet]
}

array set replaced {}
set inverters 0
foreach inst $flops {
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  regexp {^DFFHQ(N?)x([1-4])_ASAP7_75t_(R|L|SL)$} $old_master -> has_qn drive flavour
  set new_master_name SDFHx${drive}_ASAP7_75t_${flavour}
  set new_master [$db findMaster $new_master_name]
  if { $new_master == "NULL" } {
    utl::error FLW 903 "scan_replace: $new_master_name not in the libraries"
  }

  set d_net [scan_pin_net $inst D]
  set clk_net [scan_pin_net $inst CLK]
  if { $has_qn == "N" } {
    set out_net [scan_pin_net $inst QN]
  } else {
    set out_net [scan_pin_net $inst Q]
  }
  set placed [$inst isPlaced]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $new_master $name]
  if { $placed } {
    $scan_inst setOrient $orient
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus PLACED
  }

  [$scan_inst findITerm D] connect $d_net
  [$scan_inst findITerm CLK] connect $clk_net
  [$scan_inst findITerm SE] connect $scan_en_net

  if { $out_net == "NULL" } {
    set out_net [odb::dbNet_create $block "${name}_scan_qn"]
  }
  if { $has_qn == "N" } {
    [$scan_inst findITerm QN] connect $out_net
    set qn_net $out_net
  } else {
    set qn_net [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan_inst findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_${flavour}] "${name}_scan_q"]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $out_net
    incr inverters
  }

  # Each flop shifts into itself until the stitch step after global
  # placement gives it its place in a chain.
  [$scan_inst findITerm SI] connect $qn_net

  set key "$old_master -> $new_master_name"
  if { [info exists replaced($key)] } {
    incr replaced($key)
  } else {
    set replaced($key) 1
  }
}

# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

puts "scan_replace: [llength $flops] flip-flops replaced, $inverters output inverters added"
foreach key [lsort [array names replaced]] {
  puts [format "  %-50s %6d" $key $replaced($key)]
}

set left 0
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match DFF* $name] } {
    incr left
  } elseif { [string match ICGx* $name] } {
    incr gates
  }
}
puts "scan_replace: $gates clock gates kept, $left plain flip-flops left"
if { $left > 0 } {
  utl::error FLW 904 "scan_replace: $left flip-flops were not replaced"
}
