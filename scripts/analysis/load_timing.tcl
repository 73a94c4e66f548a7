set ::analysis_root [file normalize [file join [file dirname [info script]] .. ..]]

proc required_env {name meaning} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set: $meaning"
  }
  return $::env($name)
}

proc time_ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# LOAD AT THE SLOW CORNER
# VTX_DB names the database, VTX_SPEF an optional SPEF and VTX_OUT the output
# folder. The speed grade comes from the variables of flow/grade.mk.
proc load_timing {} {
  set db [required_env VTX_DB "name the database (.odb)"]
  if {![file readable $db]} {
    error "database $db is missing"
  }
  set spef ""
  if {[info exists ::env(VTX_SPEF)] && $::env(VTX_SPEF) ne ""} {
    set spef $::env(VTX_SPEF)
    if {![file readable $spef]} {
      error "SPEF $spef is missing"
    }
  }
  foreach name {VTX_CLK_PERIOD VTX_TRACK_NS VTX_RES_READY_NS VTX_RESULT_NS} {
    required_env $name "give the speed grade's value (flow/grade.mk)"
  }
  set ::analysis_out [required_env VTX_OUT "name the output folder"]
  file mkdir $::analysis_out

  # LIBRARIES
  if {[info exists ::env(SLOW_LIB_FILES)] && $::env(SLOW_LIB_FILES) ne ""} {
    set libraries $::env(SLOW_LIB_FILES)
  } else {
    set libraries [list \
      [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib sg13g2_stdcell_slow_1p08V_125C.lib] \
      [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]]
  }
  define_corners slow
  foreach library $libraries {
    if {![file readable $library]} {
      error "Liberty file $library is missing"
    }
    read_liberty -corner slow $library
  }

  # DATABASE
  read_db $db
  if {[llength [[ord::get_db_block] getInsts]] == 0} {
    error "database $db holds no instances"
  }

  # PARASITICS
  # The mean clock arrival that the port budgets count from is taken while
  # the SDC is read, so the wires must be known before it.
  if {$spef ne ""} {
    if {[catch {exec grep -m1 {^\*DIVIDER} $spef} line]} {
      error "SPEF $spef has no *DIVIDER line"
    }
    set divider [lindex $line 1]
    if {$divider ne "/"} {
      error "SPEF $spef has divider '$divider', where '/' is expected"
    }
    read_spef $spef
    set parasitics "SPEF $spef"
  } else {
    if {![info exists ::env(PLATFORM_DIR)]} {
      set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
    }
    # Clock wires as the flow estimates them from the clock tree on
    if {![info exists ::env(VTX_CLOCK_LAYERS)]} {
      set ::env(VTX_CLOCK_LAYERS) "Metal4 Metal5"
    }
    source [file join $::analysis_root flow layer_rc.tcl]
    # VTX_ESTIMATE=global_routing reads the wires of a globally routed database
    set ::analysis_estimate placement
    if {[info exists ::env(VTX_ESTIMATE)]} {
      set ::analysis_estimate $::env(VTX_ESTIMATE)
    }
    if {$::analysis_estimate ni {placement global_routing}} {
      error "VTX_ESTIMATE is '$::analysis_estimate', where placement or global_routing is expected"
    }
    estimate_parasitics -$::analysis_estimate
    set parasitics "$::analysis_estimate estimate with the slow corner's capacitance scale"
  }

  # CLOCKS
  # A built tree is found by the clock port's net: after the tree it drives
  # buffers and inverters alone. VTX_CLOCKS=ideal or propagated overrides it.
  set loads [get_pins -quiet -of_objects [port_net clk] -filter "direction==input"]
  if {$loads eq {}} {
    error "the clk port drives nothing"
  }
  set tree 1
  foreach pin $loads {
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {$cell eq {} || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set tree 0
    }
  }
  if {[info exists ::env(VTX_CLOCKS)]} {
    switch -- $::env(VTX_CLOCKS) {
      propagated { set tree 1 }
      ideal { set tree 0 }
      default { error "VTX_CLOCKS is '$::env(VTX_CLOCKS)', where ideal or propagated is expected" }
    }
  }
  set ::clock_tree_built $tree

  # CONSTRAINTS
  # Functional mode as sign-off reads it, with scan_en and test_mode at 0
  set ::env(VTX_SCAN_FREE) 0
  read_sdc [file join $::analysis_root constraints vtx_func.sdc]
  set_operating_conditions -analysis_type on_chip_variation

  # clk and hclk are asynchronous, so the timer's note that they share no
  # period comes with every report
  suppress_message STA 1010

  # The SDC asked for arrivals, after which the timer keeps each net's reduced
  # model, so the wires are loaded again.
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -$::analysis_estimate
  }

  puts "database: $db"
  puts "parasitics: $parasitics"
  puts "clocks: [expr {$tree ? {propagated} : {ideal}}]"
  puts "clk period $::env(VTX_CLK_PERIOD) ns, track $::env(VTX_TRACK_NS) ns, res_ready $::env(VTX_RES_READY_NS) ns, result $::env(VTX_RESULT_NS) ns"
}

# UNITS
# The unit of a register, macro or gate by its instance name; ports are
# their own unit, and the spare cells of the metal fix are "spare".
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^(g_bank\[\d+\]\.u_bank)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_input|u_kernel|u_scan|u_peak_list|u_merge|u_output|u_regs|u_reset_sync)\.} $name -> unit]} {
    return $unit
  }
  if {[string match spare_* $name]} {
    return spare
  }
  error "no unit for [get_full_name $pin]: its instance name is in no unit of the design"
}

# ENDPOINT KINDS
proc is_gate_enable {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [expr {[string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]] \
    && [get_property $pin lib_pin_name] eq "GATE"}]
}

proc is_memory_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  return [expr {$cell ne {} && [get_property $cell is_memory]}]
}

proc is_sram_enable {pin} {
  return [expr {[is_memory_pin $pin] && [regexp {^[AB]_(MEN|REN|WEN)$} [get_property $pin lib_pin_name]]}]
}

# STALL NET
# Synthesis keeps no name for the stall, so its gate is found by structure.
# It is the two-input cell with res_ready on one input and the res_valid flop
# on the other, each reached through buffers and inverters alone.
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no port $name in the database"
  }
  return [get_nets [[$port getNet] getName]]
}

proc is_register {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

# The first pins past buffers and inverters: loads going forward from a
# net, drivers going back
proc through_buffers {net direction} {
  set found {}
  set nets [list $net]
  set side [expr {$direction eq "forward" ? "input" : "output"}]
  set across [expr {$direction eq "forward" ? "output" : "input"}]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach pin [get_pins -quiet -of_objects $current -filter "direction==$side"] {
        set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
        if {$cell eq {} || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
          lappend found $pin
          continue
        }
        foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==$across"] {
          lappend next [get_nets -of_objects $other]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc stall_gates {} {
  set gates {}
  set ::stall_flops {}
  foreach load [through_buffers [port_net res_ready] forward] {
    set instance [get_cells -of_objects $load]
    set inputs [get_pins -of_objects $instance -filter "direction==input"]
    if {[llength $inputs] != 2} continue
    set other [lindex $inputs [expr {[get_full_name [lindex $inputs 0]] eq [get_full_name $load]}]]
    foreach driver [through_buffers [get_nets -of_objects $other] backward] {
      set flop [get_cells -of_objects $driver]
      if {[string match *res_valid* [get_full_name $flop]] && [is_register $flop]} {
        lappend gates [get_pins -of_objects $instance -filter "direction==output"]
        lappend ::stall_flops $flop
        break
      }
    }
  }
  if {$gates eq {}} {
    error "no stall gate: no two-input cell joins res_ready and a res_valid flop"
  }
  return $gates
}
