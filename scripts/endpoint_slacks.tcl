# Endpoint slacks of one mode and corner

# Settings
foreach name {SLACK_ODB SLACK_SPEF SLACK_SDC SLACK_MODE SLACK_CORNER SLACK_OUT PROJECT_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "slacks: $name is not set"
  }
}
foreach file [concat [list $::env(SLACK_ODB) $::env(SLACK_SPEF)] $::env(SLACK_SDC)] {
  if {![file readable $file]} {
    error "slacks: cannot read $file"
  }
}

# Views of the corner, from the kit's own folders
set corner_names [dict create \
  slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C} \
  typ {1p20V_25C 1p2V_3p3V_25C 1p20V_25C} \
  fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}]
set role $::env(SLACK_CORNER)
if {![dict exists $corner_names $role]} {
  error "slacks: no corner $role"
}
lassign [dict get $corner_names $role] cell_suffix pad_suffix sram_suffix
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${role}_${cell_suffix}.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_${role}_${pad_suffix}.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_${role}_${sram_suffix}.lib
}
read_db $::env(SLACK_ODB)

# Constraints as sign-off reads them
# The SDC files are sourced from the repository's root with the mode and
# corner set, clocks are propagated and the analysis is on-chip variation
# with recovery, removal and clock-gating checks.
set ::SIGNOFF_MODE $::env(SLACK_MODE)
set ::SIGNOFF_CORNER ${role}_$cell_suffix
set ::SIGNOFF_ROLE [expr {$role eq "typ" ? "typical" : $role}]
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::env($name) [set ::$name]
}
set here [pwd]
cd $::env(PROJECT_ROOT)
foreach file $::env(SLACK_SDC) {
  uplevel #0 [list source $file]
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Parasitics after the constraints
# The timer keeps the reduced net models that an SDC query built, so the
# SPEF is read once the constraints are in.
set divider [lindex [exec grep -m1 DIVIDER $::env(SLACK_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(SLACK_SPEF)
sta::set_path_divider /
puts "slacks: $::env(SLACK_MODE) $role, [sta::endpoint_count] endpoints"

# Unit and kind of an endpoint
proc unit_of {name} {
  if {[regexp {^u_core\.(u_[A-Za-z_0-9]+)} $name -> unit]} {
    return $unit
  }
  if {[regexp {^u_pad_} $name]} {
    return pads
  }
  return core
}
proc kind_of {pin} {
  if {[$pin is_top_level_port]} {
    return "output port"
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "SRAM macro pin"
  }
  if {[$master isPad]} {
    return "pad pin"
  }
  set port [$pin port_name]
  set cell [$master getName]
  if {[string match *lgcp* $cell]} {
    return "clock-gate enable"
  }
  if {$port in {RESET_B SET_B}} {
    return "register reset pin"
  }
  if {[dict exists $::register_masters $cell]} {
    return "register data pin"
  }
  return "other"
}

# Registers by master, from their clock pins
set register_masters [dict create]
foreach clock_pin [all_registers -clock_pins] {
  dict set register_masters [[[sta::sta_to_db_inst [$clock_pin instance]] getMaster] getName] 1
}

# Worst setup and hold slack of every endpoint
set stream [open $::env(SLACK_OUT) w]
set counts [dict create]
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set unit [unit_of $name]
  set kind [kind_of $pin]
  foreach {check side} {setup max hold min} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || abs($slack) > 1e6} {
      continue
    }
    puts $stream [join [list $check $unit $kind [format %.4f $slack] $name] \t]
    dict incr counts $check
  }
}
close $stream
foreach check {setup hold} {
  if {![dict exists $counts $check]} {
    error "slacks: no timed $check endpoint"
  }
  puts "slacks: [dict get $counts $check] $check endpoints"
}
puts "slacks: wrote $::env(SLACK_OUT)"
