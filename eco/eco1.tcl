# ECO 1 (outer DF flag) as named edits on release 1.0's database
#
# ECO_START_ODB    release 1.0's database (6_final.odb), read only
# ECO_PATCH_JSON   eco/eco1_logic.v mapped onto kit cells (eco/eco1_map.ys)
# ECO_REGISTERS    eco/registers.txt, the registers whose next state changes
# ECO_MODE         netlist: edits only, on a synthesized database, for a trial of the edits;
#                  layout: fill removed, edits, placement, repair, incremental routing
# ECO_OUT_ODB      database written at the end
# ECO_NETLIST      netlist written after the edits, for the register comparison
# ECO_CHECK        command that compares ECO_NETLIST with the new synthesis; the script stops when it fails
# ECO_REPORT       summary of the ECO
# In layout mode also: ECO_START_SPEF, ECO_SPEF_BEFORE/AFTER (extraction of the routed result),
# ECO_SETUP_MARGIN, ECO_HOLD_MARGIN, and the route stage's settings from flow/config.mk.

package require json

proc env_or {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
foreach name {ECO_START_ODB ECO_PATCH_JSON ECO_REGISTERS ECO_MODE ECO_OUT_ODB ECO_NETLIST ECO_CHECK ECO_REPORT} {
  if {[env_or $name ""] eq ""} {
    puts "Error: eco/eco1.tcl needs $name"
    exit 1
  }
}
set mode $::env(ECO_MODE)
set layout [expr {$mode eq "layout"}]

proc memory_note {step} {
  set file [open /proc/self/status]
  set status [read $file]
  close $file
  regexp {VmRSS:\s+(\d+)} $status -> resident
  regexp {VmHWM:\s+(\d+)} $status -> peak
  set line [format "%s: %.1f GB resident, %.1f GB peak, %s" $step [expr {$resident / 1048576.0}] \
    [expr {$peak / 1048576.0}] [clock format [clock seconds] -format %H:%M:%S]]
  utl::report $line
  lappend ::notes $line
}
set notes {}
set started [clock seconds]

# Database, timing views and parasitics
if {$layout} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(ECO_START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
memory_note "Start database read"

# Names
# The database escapes the brackets of flattened names, so lookups go through the plain form.
proc plain {name} {
  string map {\\ ""} $name
}
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}
set instances [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  dict set instances $name $inst
  set cut [string first {$_} $name]
  if {$cut > 0} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}
proc instance {name} {
  if {![dict exists $::instances $name]} {
    error "no instance $name"
  }
  dict get $::instances $name
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name"
  }
  dict get $::registers $name
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[plain [$inst getName]] has no net on $pin"
  }
  $iterm getNet
}
proc qn {name} {
  pin_net [register $name] QN
}

# Expected changes
set listed [dict create]
set file [open $::env(ECO_REGISTERS)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  dict set listed [lindex $line 1] [lindex $line 0]
}
close $file
# Full name of a listed new register from its name without the cell suffix
proc listed_new {base} {
  foreach {name kind} $::listed {
    if {$kind eq "new" && [string first "$base\$_" $name] == 0} {
      return $name
    }
  }
  error "register $base is not listed as new"
}

# Fill
# Metal fill and filler cells come back after routing, so the edits and the router see neither.
set fillers 0
set fill_shapes 0
if {$layout} {
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fill_shapes
  }
  set before [llength [$block getInsts]]
  remove_fillers
  set fillers [expr {$before - [llength [$block getInsts]]}]
  utl::report "Removed $fill_shapes fill shapes and $fillers filler cells"
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
  }
}

# Start state of every instance, to count what the ECO changed
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}
set original [cell_state]

if {$layout} {
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  log_cmd global_route -start_incremental
}

# Patch logic
set file [open $::env(ECO_PATCH_JSON)]
set patch [json::json2dict [read $file]]
close $file
set eco_cells {}
set eco_nets 0
proc new_net {name} {
  incr ::eco_nets
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}
proc new_inst {master_name name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  dict set ::instances [plain $name] $inst
  return $inst
}
proc place_of {inst} {
  $inst getLocation
}

# One copy of a patch module at a site. Bindings name a net for every port bit (PORT or
# PORT[i]): the input nets are read, the output nets must be new and are driven here.
proc place_patch {module site bindings at} {
  set definition [dict get $::patch modules $module]
  set nets [dict create]
  set outputs [dict create]
  dict for {port info} [dict get $definition ports] {
    set bits [dict get $info bits]
    set width [llength $bits]
    for {set i 0} {$i < $width} {incr i} {
      set key [expr {$width == 1 ? $port : "$port\[$i\]"}]
      if {![dict exists $bindings $key]} {
        error "$module at $site: port $key is not bound"
      }
      set bit [lindex $bits $i]
      if {[dict get $info direction] eq "input"} {
        dict set nets $bit [dict get $bindings $key]
      } else {
        dict set outputs $bit [dict get $bindings $key]
      }
    }
  }
  dict for {bit net} $outputs {
    if {[dict exists $nets $bit] || $bit in {0 1}} {
      error "$module at $site: an output is an input or a constant"
    }
    dict set nets $bit $net
  }
  lassign $at x y
  set count 0
  dict for {cell info} [dict get $definition cells] {
    set inst [new_inst [dict get $info type] eco1_${site}_$count $x $y]
    incr count
    lappend ::eco_cells $inst
    dict for {pin bits} [dict get $info connections] {
      set bit [lindex $bits 0]
      if {$bit in {0 1}} {
        error "$module at $site: constant on pin $pin of [dict get $info type]"
      }
      if {![dict exists $nets $bit]} {
        dict set nets $bit [new_net eco1_${site}_n$bit]
      }
      [$inst findITerm $pin] connect [dict get $nets $bit]
    }
  }
  return $count
}

# New flops take the neighbour's cell, clock net and scan enable, and go into the neighbour's
# scan chain just ahead of it.
set new_flops {}
proc add_flop {name neighbour_name d_net} {
  set neighbour [register $neighbour_name]
  lassign [place_of $neighbour] x y
  set inst [new_inst [[$neighbour getMaster] getName] [escaped $name] $x $y]
  lappend ::new_flops $inst
  [$inst findITerm CLK] connect [pin_net $neighbour CLK]
  [$inst findITerm D] connect $d_net
  set q [new_net eco1_q[llength $::new_flops]]
  [$inst findITerm QN] connect $q
  if {[$neighbour findITerm SI] ne "NULL"} {
    [$inst findITerm SE] connect [pin_net $neighbour SE]
    set chain [pin_net $neighbour SI]
    [$neighbour findITerm SI] disconnect
    [$inst findITerm SI] connect $chain
    [$neighbour findITerm SI] connect $q
  }
  set cut [string first {$_} $name]
  dict set ::registers [string range $name 0 [expr {$cut - 1}]] $inst
  return $inst
}
# Nets that lose a load, for the sweep at the end
set left_nets {}
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  lappend ::left_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $net
}

# Tunnel table: configuration bit 28, which release 1.0 only stores
set config_bit [new_net eco1_config_bit]
set bindings [dict create config_bit $config_bit \
  forward_write_qn [qn u_tunnel_table/forward_write] forward_last_qn [qn u_tunnel_table/forward_last] \
  write_result_qn [qn u_tunnel_table/lookup_entry\[60\]] last_result_qn [qn u_tunnel_table/last_result\[60\]]]
for {set m 0} {$m < 4} {incr m} {
  dict set bindings entry_macro_qn\[$m\] [qn u_tunnel_table/entry_macro\[$m\]]
  dict set bindings macro_bit\[$m\] [pin_net [instance u_tunnel_table/g_macro\[$m\].u_regfile/u_macro] rdata_out\[60\]]
}
place_patch eco1_config_bit config [dict get $bindings] [place_of [register u_tunnel_table/lookup_entry\[60\]]]

# Plan: SET_DF register and the packet's DF
set set_df_d [new_net eco1_set_df_d]
set set_df [add_flop [listed_new u_plan/set_df] u_plan/frag_enable $set_df_d]
set df [new_net eco1_df]
proc named_net {name} {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}
place_patch eco1_plan plan [dict create config_valid [named_net lookup_config_valid] \
  config_bit $config_bit set_df_qn [pin_net $set_df QN] ipv6_qn [qn u_plan/plan\[172\]] \
  frag [named_net plan\[173\]] set_df_d $set_df_d df $df] [place_of $set_df]
set head_df {}
for {set s 0} {$s < 4} {incr s} {
  set queue g_queue\[$s\].u_skid_queue
  set bindings [dict create]
  for {set i 0} {$i < 5} {incr i} {
    set flop [add_flop [listed_new $queue/g_entry\[$i\].entry_plan\[175\]] $queue/g_entry\[$i\].entry_plan\[174\] $df]
    dict set bindings entry_df_qn\[$i\] [pin_net $flop QN]
    dict set bindings head_slot_qn\[$i\] [qn $queue/head_slot\[$i\]]
  }
  set net [new_net eco1_head_df_$s]
  dict set bindings head_df $net
  lappend head_df $net
  place_patch eco1_head head$s $bindings [place_of [register $queue/head_slot\[0\]]]
}

# Frame engines
# The engine's pick input has lost its name to buffering in some subports, so it is found at the
# output of the gate that drives it in the synthesized netlist (ECO_PICK_DRIVERS).
set picked {}
foreach driver [split [env_or ECO_PICK_DRIVERS ""] ,] {
  lassign [split $driver :] name pin
  lappend picked [pin_net [instance $name] $pin]
}
if {[llength $picked] != 4} {
  error "ECO_PICK_DRIVERS names [llength $picked] drivers, not 4"
}
set beat_df {}
for {set s 0} {$s < 4} {incr s} {
  set engine u_scheduler/g_subport\[$s\].u_engine
  set queue g_queue\[$s\].u_skid_queue
  set kept_d [new_net eco1_kept_df_d_$s]
  set kept [add_flop [listed_new $engine/kept_q\[96\]] $engine/kept_q\[95\] $kept_d]
  set net [new_net eco1_beat_df_$s]
  lappend beat_df $net
  place_patch eco1_engine engine$s [dict create picked [lindex $picked $s] \
    active_qn [qn $engine/active_q] active_data_qn [qn $engine/active_data_q] dropping_qn [qn $engine/dropping_q] \
    head_present_qn [qn $queue/head_present] head_start_qn [qn $queue/head_flags\[3\]] \
    head_plan_ready_qn [qn $queue/head_plan_ready] head_drop_qn [qn $queue/head_drop] \
    head_df [lindex $head_df $s] kept_df_qn [pin_net $kept QN] kept_df_d $kept_d beat_df $net] [place_of $kept]
}

# Scheduler: DF of the issued beat and the checksum copy of the identification
set issue_df_d [new_net eco1_issue_df_d]
set issue_df [add_flop [listed_new u_scheduler/issue_fields_q\[129\]] u_scheduler/issue_fields_q\[128\] $issue_df_d]
set bindings [dict create df_d $issue_df_d]
set checks {}
for {set s 0} {$s < 4} {incr s} {
  dict set bindings picked\[$s\] [lindex $picked $s]
  dict set bindings beat_df\[$s\] [lindex $beat_df $s]
}
for {set j 0} {$j < 16} {incr j} {
  set ident [register u_scheduler/issue_fields_q\[[expr {25 + $j}]\]]
  dict set bindings ident_d\[$j\] [pin_net $ident D]
  set net [new_net eco1_check_d_$j]
  dict set bindings check_d\[$j\] $net
  lappend checks [add_flop [listed_new u_scheduler/ident_check\[$j\]] u_scheduler/issue_fields_q\[[expr {25 + $j}]\] $net]
}
# The adder sits among the identification registers that it reads and loads
set sum_x 0
set sum_y 0
for {set j 0} {$j < 16} {incr j} {
  lassign [place_of [register u_scheduler/issue_fields_q\[[expr {25 + $j}]\]]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
place_patch eco1_issue issue $bindings [list [expr {$sum_x / 16}] [expr {$sum_y / 16}]]

# Header builder: DF bit of the flags byte, read-cycle register
set flags_d [new_net eco1_flags_d]
set flags_bit [add_flop [listed_new u_header_build/fields_q\[279\]] u_header_build/fields_q\[278\] $flags_d]
place_patch eco1_flags flags [dict create ipv6_qn [qn u_scheduler/issue_fields_q\[94\]] df_qn [pin_net $issue_df QN] \
  d $flags_d] [place_of $flags_bit]

# Header builder: the checksum sum reads the identification copy
# Every load of an identification register is followed through buffers and inverters. A gate whose
# registers downstream are all field-sum bits moves to the copy; a gate that feeds both kinds
# stops the script.
proc sequential {inst} {
  regexp {^(DFF|SDF|ICG|DHL|DLL|fake)} [[$inst getMaster] getName]
}
proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc endpoints {inst} {
  set seen [dict create]
  set found [dict create]
  set queue [list $inst]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[sequential $next]} {
          dict set found "[plain [$next getName]]/[[$load getMTerm] getName]" 1
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  dict keys $found
}
set moved_loads 0
for {set j 0} {$j < 16} {incr j} {
  set start [qn u_scheduler/issue_fields_q\[[expr {25 + $j}]\]]
  set copy [pin_net [lindex $checks $j] QN]
  set inverted ""
  set queue [list [list $start 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        set flip [string match INV* [[$inst getMaster] getName]]
        lappend queue [list [pin_net $inst Y] [expr {$parity ^ $flip}]]
        continue
      }
      if {[sequential $inst]} continue
      set sum 0
      set other 0
      foreach endpoint [endpoints $inst] {
        if {[regexp {^u_header_build/fields_q\[(\d+)\]\$_\S+/D$} $endpoint -> bit] && $bit >= 323 && $bit <= 338} {
          incr sum
        } else {
          incr other
        }
      }
      if {$sum && $other} {
        error "[plain [$inst getName]] feeds the checksum sum and $other other register pins"
      }
      if {!$sum} continue
      if {$parity} {
        if {$inverted eq ""} {
          set inverted [new_net eco1_check_true_$j]
          set inverter [new_inst INVx2_ASAP7_75t_L eco1_check_inv_$j {*}[place_of [lindex $checks $j]]]
          lappend eco_cells $inverter
          [$inverter findITerm A] connect $copy
          [$inverter findITerm Y] connect $inverted
        }
        reconnect $inst [[$iterm getMTerm] getName] $inverted
      } else {
        reconnect $inst [[$iterm getMTerm] getName] $copy
      }
      incr moved_loads
    }
  }
}
utl::report "Checksum sum: $moved_loads gate inputs moved to the identification copy"

# Header builder: DF into bit 6 of every lane that can hold the flags byte (even lanes)
for {set k 0} {$k < 64} {incr k 2} {
  set flop [register u_header_build/header\[[expr {8 * $k + 6}]\]]
  set old [pin_net $flop D]
  set net [new_net eco1_lane_d_$k]
  set pair [expr {$k / 2 + 21}]
  place_patch eco1_lane lane$k [dict create old_d $old d $net \
    tlen_high_qn [qn u_header_build/tlen_at_q\[[expr {$k + 1}]\]] tlen_low_qn [qn u_header_build/tlen_at_q\[$k\]] \
    enable_qn [qn u_header_build/low_enable_q\[4\]] pair_qn [qn u_header_build/ip_pair_q\[$pair\]] \
    df_bit_qn [pin_net $flags_bit QN]] [place_of $flop]
  reconnect $flop D $net
}

# Register block: ID value
set csr u_control/u_csr
set bindings [dict create execute_qn [qn $csr/state\[2\]] write_qn [qn $csr/hc_acc_write]]
for {set a 2} {$a < 16} {incr a} {
  dict set bindings address_qn\[[expr {$a - 2}]\] [qn $csr/copy_address\[$a\]]
}
set data0 [register $csr/core_data\[0\]]
set data1 [register $csr/core_data\[1\]]
dict set bindings old_d0 [pin_net $data0 D]
dict set bindings old_d1 [pin_net $data1 D]
set d0 [new_net eco1_id_d0]
set d1 [new_net eco1_id_d1]
dict set bindings d0 $d0
dict set bindings d1 $d1
place_patch eco1_id id $bindings [place_of $data0]
reconnect $data0 D $d0
reconnect $data1 D $d1

# Sweep
# A buffer or inverter whose only loads moved away goes, and so, in turn, does the one before it.
set swept 0
while {[llength $left_nets]} {
  set net [$block findNet [lindex $left_nets 0]]
  set left_nets [lrange $left_nets 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq "" || ![repeater $driver]} continue
  lappend left_nets [[pin_net $driver A] getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr swept
}
utl::report "Swept $swept buffers and inverters left without loads"
global_connect
memory_note "Edits made: [llength $eco_cells] logic cells, [llength $new_flops] flops"

# Register comparison of the edited netlist with the new synthesis
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_NETLIST)
if {[catch {exec sh -c $::env(ECO_CHECK) >@ stdout 2>@ stderr} message]} {
  utl::error FLW 960 "The edited netlist does not match the new synthesis register by register ($message)"
}
memory_note "Register comparison passed"

if {$layout} {
  source eco/eco1_layout.tcl
} else {
  write_db $::env(ECO_OUT_ODB)
  set report [open $::env(ECO_REPORT) w]
  puts $report "netlist trial: [llength $eco_cells] logic cells, [llength $new_flops] flops, $moved_loads gate inputs moved, $swept swept"
  close $report
}
