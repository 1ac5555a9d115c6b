source flow/common/reports.tcl
source flow/common/checks.tcl
source flow/lane/corners.tcl
source flow/top/read.tcl
set_thread_count $::env(THREADS)

read_top_corners {SS FF}
read_db $::env(ECO_BASE)/final.odb
strict_read_sdc $::env(TOP_SDC)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
top_wire_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set results $::env(ECO_RESULTS)
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

# STATUS bit 1 (RESERVED_OP) on spare cells, metal only
# The change adds nine registers: the decoded op at the issue register (E1), its copy in each
# result-tracking stage up to E8, and the sticky bit. Every register is a spare scan flop that
# already sits in a chain and on the core clock's tree, so only its D pin and the logic around
# it are wired anew. The flops hold QN only, so each stage takes its D through an inverter and
# every register keeps the RTL's polarity. Every other input comes from a register output, the
# synchronized core reset or the op port's net behind its hold buffers.

# an instance by its RTL name, with or without the register suffix that synthesis adds
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances named $name, one expected"
  }
  return [lindex $found 0]
}

proc output_of {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName] drives no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the nearest spare of a master that is not taken yet
set taken {}
set roles {}
proc take_spare {master point {role ""}} {
  global taken roles
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_top_* $name] || [[$inst getMaster] getName] ne $master || $name in $taken} {
      continue
    }
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no spare $master left"
  }
  lappend taken [$best getName]
  dict set roles [$best getName] $role
  $best setDoNotTouch 0
  return $best
}

# pins moved from their tie or old net onto a new one; both nets are routed again
set touched {}
proc hook {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  lappend touched [$net getName]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] eco_reserved_$name]
}

# a spare gate near a point, its inputs on the nets given in pin order, and a new output net
# Inputs that the function leaves unused stay tied low.
proc gate {master point name inputs} {
  set net [new_net $name]
  set inst [take_spare ${master}_ASAP7_75t_R $point [$net getName]]
  foreach {pin input} $inputs {
    hook $inst $pin $input
  }
  hook $inst Y $net
  return $net
}

# the net of a port behind its input buffer and the hold buffers, where the issue register's
# decode logic reads it
proc port_tap {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || [llength [$net getITerms]] > 2} {
      return $net
    }
    set net $next
  }
}

# register outputs
set acknowledge [register {u_ctrl_core.acknowledge}]
set request_sync [register {u_ctrl_core.u_request_sync.stage2}]
set request_write [register {u_ctrl_ahb.request_write}]
set select_0 [register {u_ctrl_ahb.request_select[0]}]
set select_1 [register {u_ctrl_ahb.request_select[1]}]
set data_1 [register {u_ctrl_ahb.request_data[1]}]
set valid_8 [register {u_result.stage_valid[8]}]
set status [register {u_ctrl_core.status}]
set read_data_1 [register {u_ctrl_core.acknowledge_data[1]}]
set control [centre $status]
set tracking [centre $valid_8]

# synchronized core reset: the bypass cell's output and every net behind it through
# buffers, inverter pairs counted
proc reset_nets {net inverted} {
  set nets {}
  if {!$inverted} {
    lappend nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend nets {*}[reset_nets [[$inst findITerm Y] getNet] $inverted]
    } elseif {[string match INV* $master]} {
      lappend nets {*}[reset_nets [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $nets
}
set reset_bypass [register u_core_rst_sync.u_bypass]
set reset_candidates [reset_nets [[$reset_bypass findITerm Y] getNet] 0]

# decoded op at E1 and its copies up to E8
set op_1 [port_tap {iss_op[1]}]
set op_2 [port_tap {iss_op[2]}]
set issue_point [centre [register {u_issue.multiply_only}]]
set stages {}
set flop [take_spare SDFHx1_ASAP7_75t_R $issue_point u_issue.reserved]
hook $flop D [gate AND2x2 $issue_point op_e1 [list A $op_1 B $op_2]]
lappend stages $flop
for {set stage 2} {$stage <= 8} {incr stage} {
  set flop [take_spare SDFHx1_ASAP7_75t_R $tracking "u_result.stage_reserved\[$stage\]"]
  hook $flop D [gate INVx2 [centre $flop] op_e$stage [list A [output_of [lindex $stages end]]]]
  lappend stages $flop
}
set sticky [take_spare SDFHx1_ASAP7_75t_R $control u_ctrl_core.status_reserved]
set sticky_n [output_of $sticky]

# set at E9 by a tracked op that is still valid
set set_net [gate NOR2x1 $tracking set [list A [output_of $valid_8] B [output_of [lindex $stages end]]]]

# clear by a write of STATUS with bit 1 set, accepted from the handshake
set acknowledged [gate INVx2 $control acknowledge [list A [output_of $acknowledge]]]
set access [gate NOR2x1 $control access [list A [output_of $request_sync] B $acknowledged]]
set write_bit [gate NOR3x1 $control write_bit_1 [list A [output_of $request_write] B [output_of $select_1] C [output_of $data_1]]]
set clear_n [gate NAND3x1 $control clear_n [list A $access B [output_of $select_0] C $write_bit]]

# sticky bit: (held and not cleared) or set, under the synchronized reset
set held [gate INVx2 $control held [list A $sticky_n]]
set kept [gate AO22x1 $control kept [list A1 $held A2 $clear_n B1 $set_net B2 $set_net]]
set reset_n ""
set best 0
foreach net $reset_candidates {
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lassign $control cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$reset_n eq "" || $distance < $best} {
      set reset_n $net
      set best $distance
    }
  }
}
hook $sticky D [gate AND2x2 $control next [list A $reset_n B $kept]]

# read data bit 1: STATUS, selected by select bit 1, ORed into the old term, which is 0 there
set access_n [gate OR2x2 $control access_n [list A [output_of $request_sync] B $acknowledged]]
set read_term [gate NOR3x1 $control read_term [list A $access_n B [output_of $select_1] C $sticky_n]]
set old_term [[$read_data_1 findITerm D] getNet]
hook $read_data_1 D [gate OR2x2 [centre $read_data_1] read_data_1 [list A $old_term B $read_term]]

foreach name $taken {
  [$block findInst $name] setDoNotTouch 1
}

# routing of the changed nets
# Only the touched nets lose their wires. Cells, places and fill stay as they are.
set touched [lsort -unique $touched]
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set antennas [check_antennas -report_file $reports/eco_antennas.txt]

# the scan output that a flop's chain ends at, through the flops behind it and the buffers,
# inverters and delay cells that the repairs put between them
proc chain_end {inst} {
  for {set step 0} {$step < 5000} {incr step} {
    set nets [list [[$inst findITerm QN] getNet]]
    set next ""
    for {set depth 0} {$depth < 12 && $next eq "" && [llength $nets]} {incr depth} {
      set following {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            return [$bterm getName]
          }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next $load
          } elseif {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
            lappend following [[$load findITerm Y] getNet]
          }
        }
      }
      set nets $following
    }
    if {$next eq ""} {
      return "none"
    }
    set inst $next
  }
  return "none"
}

# spares taken and nets routed again
set table [open $reports/eco_spares.csv w]
puts $table "name,master,x_um,y_um,role,chain"
foreach name $taken {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set chain ""
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set chain [chain_end $inst]
  }
  puts $table [format "%s,%s,%.3f,%.3f,%s,%s" $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [dict get $roles $name] $chain]
}
close $table
set table [open $reports/eco_nets.txt w]
puts $table [join $touched "\n"]
close $table
puts "eco: [llength $taken] spare cells taken, [llength $touched] nets routed again, $antennas antenna violations"

# database, layout and netlist
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/final.v

set report [open $reports/eco_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations > 0 || $antennas > 0} {
  error "eco: $violations router violations and $antennas antenna violations left"
}

# parasitics and timing
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_cell_count eco $reports/final_cells.txt
report_corner_slack eco $reports/final_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_hold.txt
set new_registers [lmap name $taken {expr {[string match *sdfh* $name] ? $name : [continue]}}]
report_checks -path_delay max -to [get_cells $new_registers] -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/eco_setup.txt
report_checks -path_delay min -to [get_cells $new_registers] -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
