# =============================================================================
# report_clock_tree.tcl
# Clock latency by sink class, and SRAM timing, at one corner
# =============================================================================

# Environment: LIRA_ROOT, PLATFORM_DIR, LIRA_ODB, LIRA_CORNER (SS, TT or FF),
# LIRA_PARASITICS (placement, global_routing or a SPEF file), LIRA_REPORT.
# Run with openroad -exit. Any missing input or empty class fails the report.

proc fail {message} {
    puts "report_clock_tree: FAIL $message"
    exit 1
}

foreach name {LIRA_ROOT PLATFORM_DIR LIRA_ODB LIRA_CORNER LIRA_PARASITICS LIRA_REPORT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner $::env(LIRA_CORNER)
if {$corner ni {SS TT FF}} {
    fail "corner $corner is not SS, TT or FF"
}
if {![file isfile $::env(LIRA_ODB)]} {
    fail "no database $::env(LIRA_ODB)"
}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# -----------------------------------------------------------------------------
# Design and timing
# -----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*] {
    if {[string match *250407* $lib]} { continue }
    read_liberty $lib
}
set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
foreach macro $macros {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
read_db $::env(LIRA_ODB)
source $::env(LIRA_ROOT)/flow/hooks/set_rc.tcl

# A SPEF goes in before the constraints, so that the port budgets take their
# reference pins from the routed latencies. An estimate comes after them,
# because it gives clock nets the clock wire RC only once the clocks exist.
set ::clock_tree_built 1
switch -- $::env(LIRA_PARASITICS) {
    placement - global_routing {
        read_sdc $::env(LIRA_ROOT)/constraints/lira_oct.func.sdc
        estimate_parasitics -$::env(LIRA_PARASITICS)
    }
    default {
        if {![file isfile $::env(LIRA_PARASITICS)]} {
            fail "no SPEF $::env(LIRA_PARASITICS)"
        }
        read_spef $::env(LIRA_PARASITICS)
        read_sdc $::env(LIRA_ROOT)/constraints/lira_oct.func.sdc
    }
}
set block [ord::get_db_block]
set report [open $::env(LIRA_REPORT) w]
puts $report "Clock tree of [file tail $::env(LIRA_ODB)] at $corner, parasitics: [file tail $::env(LIRA_PARASITICS)]"

# -----------------------------------------------------------------------------
# Sink classes
# -----------------------------------------------------------------------------

# A sink is gated when a clock gate lies between it and the clock port.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc sink_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return SRAM
    }
    if {[string match ICG* [$master getName]]} {
        set kind gate
    } else {
        set kind ungated
    }
    set net [$iterm getNet]
    for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [expr {$kind eq "gate" ? "gate" : "gated"}]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $kind
}

set arrivals [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set mterm [[$iterm getMTerm] getName]
        if {!(([$master isBlock] && $mterm in {clk wclk rclk})
              || ([regexp {^(SDF|DFF|ICG)} [$master getName]] && $mterm in {CLK}))} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/$mterm"]
        if {$pin eq ""} {
            fail "no timing pin [$inst getName]/$mterm"
        }
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            continue
        }
        set clock [get_full_name [lindex $clocks 0]]
        set class [sink_class $iterm]
        dict lappend arrivals "$clock $class" [get_property $pin arrival_max_rise]
    }
}

puts $report ""
puts $report [format "%-10s %-8s %7s %9s %9s %9s %9s" Clock Class Sinks "Min (ps)" "Mean" "Max" "Spread"]
foreach key [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $key]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "%-10s %-8s %7d %9.1f %9.1f %9.1f %9.1f" {*}$key [llength $values] \
                      $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}
foreach key {"clk_core ungated" "clk_core gated" "clk_core SRAM"} {
    if {![dict exists $arrivals $key]} {
        fail "no sink of class $key"
    }
}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# The launch arrival is that of the register that starts the worst hold path
# into each input pin; setup into the inputs and out of the outputs is the
# worst of the macro's pins.
proc worst {values} {
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$values]
}

puts $report ""
puts $report [format "%-34s %6s %9s %9s %9s %9s %9s %9s" Macro Clock "Arrival" "Launch" "Lead" \
                  "Hold in" "Setup in" "Setup out"]
set leads {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach clock_pin {clk wclk rclk} {
        set clock_term [$inst findITerm $clock_pin]
        if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
            continue
        }
        set arrival [get_property [get_pins "[$inst getName]/$clock_pin"] arrival_max_rise]
        set inputs {}
        foreach iterm [$inst getITerms] {
            set mterm [[$iterm getMTerm] getName]
            # A register file's write pins start with w and its read pins with r.
            if {$clock_pin ne "clk" && [string index $mterm 0] ne [string index $clock_pin 0]} {
                continue
            }
            if {[$iterm isInputSignal] && $mterm ni {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
                lappend inputs [get_pins "[$inst getName]/$mterm"]
            }
        }
        set hold {}
        set setup {}
        set launch {}
        # Arrival queries invalidate the path ends, so the start points are
        # collected first.
        set starts {}
        foreach path_end [find_timing_paths -to $inputs -path_delay min -group_path_count 10000 -endpoint_path_count 1] {
            lappend hold [get_property $path_end slack]
            lappend starts [get_property $path_end startpoint]
        }
        foreach start $starts {
            set start_cell [get_cells -quiet -of_objects $start]
            if {$start_cell ne ""} {
                set start_clock [get_pins -quiet -of_objects $start_cell -filter "is_clock"]
                if {$start_clock ne ""} {
                    lappend launch [get_property [lindex $start_clock 0] arrival_max_rise]
                }
            }
        }
        foreach path_end [find_timing_paths -to $inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
            lappend setup [get_property $path_end slack]
        }
        set outputs {}
        if {$clock_pin ne "wclk"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                }
            }
        }
        set setup_out {}
        if {[llength $outputs]} {
            foreach path_end [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -endpoint_path_count 1] {
                lappend setup_out [get_property $path_end slack]
            }
        }
        set launch_mean ""
        set lead ""
        if {[llength $launch]} {
            set launch_mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
            set lead [expr {$launch_mean - $arrival}]
            lappend leads $lead
        }
        set fmt {%-34s %6s %9.1f %9s %9s %9s %9s %9s}
        puts $report [format $fmt [$inst getName] $clock_pin $arrival \
                          [expr {$launch_mean eq "" ? "-" : [format %.1f $launch_mean]}] \
                          [expr {$lead eq "" ? "-" : [format %.1f $lead]}] \
                          [expr {[worst $hold] eq "" ? "-" : [format %.1f [worst $hold]]}] \
                          [expr {[worst $setup] eq "" ? "-" : [format %.1f [worst $setup]]}] \
                          [expr {[worst $setup_out] eq "" ? "-" : [format %.1f [worst $setup_out]]}]]
    }
}
if {![llength $leads]} {
    fail "no SRAM input with a timed launch register"
}
puts $report ""
puts $report [format "SRAM clock lead over the mean launch arrival: min %.1f ps, max %.1f ps" \
                  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# -----------------------------------------------------------------------------
# Totals
# -----------------------------------------------------------------------------

puts $report ""
sta::redirect_string_begin
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts $report [string trim [sta::redirect_string_end]]
set slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts $report [format "Worst register clock-pin slew %.1f ps" $slew]
close $report
puts "report_clock_tree: PASS $::env(LIRA_REPORT)"
