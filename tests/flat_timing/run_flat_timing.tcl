# Flat timing across the hierarchy

set skew_limit 0.7
set insertion_limit 5.1
set phase_limit 4.3
set gate_limit 0.1
set functional_clocks {clk_sys clk_uso}
set core_clocks {clk_sys clk_uso scan_clk}

# Options
set options [dict create \
  -top wareham_acq \
  -instances {u_channel0 u_channel1 u_channel2 u_channel3} \
  -mux_pin *u_clock_mux*u_core_test*/X \
  -pin_ports {fe_i* fe_q*} \
  -pin_count 4 \
  -scan_port scan_clk \
  -gate_check off \
  -work build/flat_timing \
  -top_spef {} -block_spef {} -sdc {} -liberty {}]
while {[llength $argv]} {
  set argv [lassign $argv key value]
  if {![dict exists $options $key] && $key ni {-top_netlist -block_netlist}} {
    puts "flat_timing: FAIL, unknown option $key"
    exit 1
  }
  if {$key in {-top_spef -block_spef -sdc -liberty}} {
    lassign [split $value =] name path
    dict set options $key $name $path
  } else {
    dict set options $key $value
  }
}
foreach key {-top_netlist -block_netlist} {
  if {![dict exists $options $key]} {
    puts "flat_timing: FAIL, $key is missing"
    exit 1
  }
}

# Kit libraries of each corner, unless given
# The platform's copy of the kit's Liberty, the release that sign-off times with
set liberty_dir $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set libraries [dict create]
dict for {corner names} $corner_files {
  lassign $names cells memories
  set files [list $liberty_dir/$cells.lib]
  foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend files $liberty_dir/${memory}_$memories.lib
  }
  dict set libraries $corner $files
}
dict for {corner path} [dict get $options -liberty] {
  dict set libraries $corner [split $path ,]
}

# Every input must exist
set missing {}
foreach key {-top_netlist -block_netlist} {
  if {![file exists [dict get $options $key]]} {
    lappend missing [dict get $options $key]
  }
}
foreach key {-top_spef -block_spef -sdc} {
  dict for {name path} [dict get $options $key] {
    if {![file exists $path]} {
      lappend missing $path
    }
  }
}
if {[llength $missing]} {
  puts "flat_timing: FAIL, missing inputs: [join $missing {, }]"
  exit 1
}
if {[dict get $options -gate_check] ni {on off}} {
  puts "flat_timing: FAIL, -gate_check takes on or off"
  exit 1
}
if {![dict size [dict get $options -sdc]] || ![dict size [dict get $options -top_spef]]} {
  puts "flat_timing: FAIL, give -sdc MODE=FILE and -top_spef CORNER=FILE"
  exit 1
}

set timer [expr {[info exists env(FLAT_TIMER)] ? $env(FLAT_TIMER) : "sta -no_init -exit"}]
set work [dict get $options -work]
file mkdir $work
set script [file normalize [file join [file dirname [info script]] flat_timing.tcl]]

# One session for each mode and corner
set results {}
set failures {}
dict for {mode sdc} [dict get $options -sdc] {
  dict for {corner top_spef} [dict get $options -top_spef] {
    if {![dict exists $options -block_spef $corner]} {
      puts "flat_timing: FAIL, no -block_spef for corner $corner"
      exit 1
    }
    set flat [dict create \
      top [dict get $options -top] \
      netlists [list [file normalize [dict get $options -block_netlist]] [file normalize [dict get $options -top_netlist]]] \
      liberty [dict get $libraries $corner] \
      top_spef [file normalize $top_spef] \
      block_spef [file normalize [dict get $options -block_spef $corner]] \
      instances [dict get $options -instances] \
      sdc $sdc \
      mux_pin [dict get $options -mux_pin] \
      pin_ports [dict get $options -pin_ports] \
      pin_count [dict get $options -pin_count] \
      scan_port [dict get $options -scan_port] \
      gate_limit $gate_limit]
    set session [file join $work ${mode}_$corner.tcl]
    set log [file join $work ${mode}_$corner.log]
    set handle [open $session w]
    puts $handle [list set flat $flat]
    puts $handle [list source $script]
    close $handle

    puts "flat_timing: $mode at the $corner corner"
    set status [catch {exec {*}$timer $session >& $log} message]
    set figures [dict create]
    set handle [open $log]
    foreach line [split [read $handle] \n] {
      if {[regexp {^FIGURE (\S+) (\S+)} $line -> name value]} {
        dict set figures $name $value
      } elseif {[regexp {^flat_timing: } $line] || [regexp -nocase {error} $line]} {
        puts "  $line"
      }
    }
    close $handle
    if {![dict exists $figures mux_low] || ![dict exists $figures pin_offset]} {
      lappend failures "$mode $corner: the session did not finish (log $log)"
      continue
    }
    dict set results "$mode $corner" $figures

    # Limits
    set where "$mode $corner"
    foreach slack {setup_wns hold_wns} {
      if {[dict get $figures $slack] < 0} {
        lappend failures "$where: $slack [dict get $figures $slack] ns"
      }
    }
    if {[dict get $figures core_clock] ni $core_clocks} {
      lappend failures "$where: the core clock is [dict get $figures core_clock], none of $core_clocks"
    }
    if {[dict get $figures core_skew] > $skew_limit} {
      lappend failures "$where: core skew [dict get $figures core_skew] ns over $skew_limit"
    }

    # Insertion delay at the slow corner, in every mode
    if {$corner eq "slow" && [dict get $figures insertion_max] > $insertion_limit} {
      lappend failures "$where: insertion delay [dict get $figures insertion_max] ns over $insertion_limit"
    }
    if {$corner eq "slow" && [dict get $figures core_clock] in $functional_clocks} {
      foreach phase {mux_high mux_low} {
        if {[dict get $figures $phase] < $phase_limit} {
          lappend failures "$where: $phase [dict get $figures $phase] ns under $phase_limit"
        }
      }
    }

    # Gated branches against the free mean, held only with -gate_check on
    if {[dict get $options -gate_check] eq "on" && [dict get $figures gate_outside] > 0} {
      lappend failures "$where: [dict get $figures gate_outside] gated branches more than $gate_limit ns\
        from the free mean, worst [dict get $figures gate_offset_worst] ns"
    }
  }
}

# Figures
puts ""
puts [format "%-22s %-9s %8s %8s %6s %10s %6s %6s %6s" mode/corner clock setup hold skew insertion high low registers]
dict for {where figures} $results {
  puts [format "%-22s %-9s %8s %8s %6s %10s %6s %6s %6s" [join $where /] \
    {*}[lmap name {core_clock setup_wns hold_wns core_skew insertion_max mux_high mux_low core_registers} {dict get $figures $name}]]
}
puts ""
puts [format "%-22s %8s %8s %8s   %-9s %9s %8s %8s %8s" mode/corner branches worst outside "pin clock" insertion mean offset "top's"]
dict for {where figures} $results {
  puts [format "%-22s %8s %8s %8s   %-9s %9s %8s %8s %8s" [join $where /] \
    {*}[lmap name {gate_branches gate_offset_worst gate_outside pin_clock pin_insertion pin_clock_mean pin_offset pin_offset_top} \
      {dict get $figures $name}]]
}
puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "flat_timing: $failure"
  }
  puts "flat_timing: FAIL"
  exit 1
}
puts "flat_timing: PASS"
