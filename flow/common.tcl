# Libraries, netlist, constraints and layer settings of one level

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set flow_dir [file dirname [file normalize [info script]]]

set_thread_count 4

# Settings that a level may change
# Hold margins of the three repairs, in ps: after the tree and at global route on estimated wires,
# and on the extraction after detailed routing. A margin just under 0 leaves out the repair's own
# padding of ends that meet hold narrowly.
set hold_margins {10 10 5}
# Chains ordered again by clock-tree leaf after the tree (flow/scan_restitch.tcl)
set scan_restitch 0
# The kit's hold delay cells allowed in hold repair alone
set hold_delay_cells 0
source $flow_dir/$level/settings.tcl

# Technology and cells
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set partitions {esinor_swizzler esinor_channel}
if {$level eq "esinor_channel"} {
  set macros {fakeram_256x64 fakeregfile_128x64}
} else {
  set macros {}
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}
if {$level eq "esinor_top"} {
  foreach block $partitions {
    read_lef $::env(BUILD_ROOT)/$block/$block.lef
  }
}

# Liberty at the sign-off corners
# A session that writes a timing view loads its own corner alone.
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  # The SRAM views are typical only, so both corners read the same file and the SDC derates them
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  if {$level eq "esinor_top"} {
    foreach block $partitions {
      read_liberty -corner $corner $::env(BUILD_ROOT)/$block/$block.$corner.lib
    }
  }
}

# Design of the stage before, or the netlist
if {[info exists ::env(DB_IN)]} {
  read_db $::env(DB_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $level
}
# Constraints
# Behind the clock tree the port budgets count from the mean clock arrival at the registers, which the
# SDC measures when it is read. Stages read it again once their parasitics are in, so that the mean
# is taken on the wires that are timed.
proc read_constraints {} {
  if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FILE)

  # Scan controls stay free in the flow, so that one pass also repairs the hold of the shift paths.
  # Sign-off holds them by case analysis in each mode.
  if {[llength [get_ports -quiet scan_en]] > 0} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
}
read_constraints

# Settings of the tool itself, kept with the tool's other files
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Cells that the flow never adds
# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pins of M1.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL*}

# Hold repair at one stage's margin
# The kit's hold delay cells (HB*xp67) fall under the xp bar above. Where a level allows them, they
# are free for hold repair alone, and barred again before any other step.
proc repair_hold {margin} {
  if {$::hold_delay_cells} {
    unset_dont_use {HB*_ASAP7*}
  }
  repair_timing -hold -hold_margin $margin
  if {$::hold_delay_cells} {
    set_dont_use {HB*_ASAP7*}
  }
}

# Setup repair that keeps the port buffers
# Setup repair takes out buffers on any net, a port's own buffer too (a channel's axi_arready lost
# its buffer at placement), while sign-off's electrical check wants one at every digital port. Each
# port that had its own buffer or inverter before the repair and has lost it gets a new buffer
# here, ahead of the legalization that follows every repair.
proc buffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set master [[[lindex [$net getITerms] 0] getInst] getMaster]
    if {[$master getType] eq "CORE" && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

proc repair_setup {margin} {
  set ports [buffered_ports]
  repair_timing -setup -setup_margin $margin
  set still [buffered_ports]
  set block [ord::get_db_block]
  foreach port $ports {
    if {$port in $still} {
      continue
    }
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    if {[[$block findBTerm $port] getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer
    } else {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          error "repair_setup: output $port lost its buffer and feeds logic inside too"
        }
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer
    }
    puts "repair_setup: $port lost its buffer in repair and gets a new one"
  }
}

# Wire parasitics
# Clock wires are estimated as M5, on which the tree is mostly routed, rather than at the platform's
# average, which is two and a half times as resistive.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Routing layers
proc set_level_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
if {[info exists ::env(DB_IN)]} {
  set_level_layers
}

# Ring pins on M5 from the west end of the north and south edges, six tracks apart, in the same order
# on both edges, so that a ring between stacked partitions runs straight
proc place_ring_pins {height} {
  foreach {side edge_y} [list top $height bottom 0] {
    set index 0
    foreach port [lsort -dictionary [port_names [dict get $::pin_sides $side]]] {
      place_pin -pin_name $port -layer M5 -location "[expr {3.0 + $index * 0.288}] $edge_y" -force_to_die_boundary
      incr index
    }
  }
}

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}
