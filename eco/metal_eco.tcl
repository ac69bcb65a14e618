# =============================================================================
# metal_eco.tcl
# A metal-only change wired onto spare cells of the base
# =============================================================================

# Environment: LIRA_ROOT, PLATFORM_DIR, LIRA_BASE_ODB (base layout),
# LIRA_PATCH, LIRA_METAL_OUT (folder), LIRA_METAL_LOG (the file that this
# session writes to), NUM_CORES.
#
# The patch is a Tcl file that sets two lists:
#   eco_gates   {spare output_net {{pin net} ...} function label} for each spare
#               cell it uses; the output net is new or an existing one
#   eco_rewires {instance pin old_net new_net} for each base pin it moves
# It is sourced in this session after the base is read.

set out $::env(LIRA_METAL_OUT)
set_thread_count $::env(NUM_CORES)

read_db $::env(LIRA_BASE_ODB)
set block [ord::get_db_block]

set ::env(MIN_ROUTING_LAYER)     M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER)     M6
source $::env(PLATFORM_DIR)/fastroute.tcl

# -----------------------------------------------------------------------------
# Base state
# -----------------------------------------------------------------------------

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

source $::env(LIRA_PATCH)

set changed [dict create]
proc eco_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc eco_connect {block inst_name pin net_name} {
    upvar changed changed
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_eco: no pin $pin on $inst_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            return
        }
        dict set changed [$old getName] $old
        # The spare groups' tie nets are dont_touch as well
        set keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep
    }
    set net [eco_net $block $net_name]
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep
    dict set changed $net_name $net
}

# Spare cells: inputs off their tie nets, output onto its new net
set spares_used 0
foreach gate $eco_gates {
    lassign $gate spare output pins function label
    if {![string match spare_* $spare]} {
        error "metal_eco: $spare is no spare cell"
    }
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        error "metal_eco: no spare $spare"
    }
    if {[[$inst findITerm Y] getNet] ne "NULL"} {
        error "metal_eco: spare $spare already drives a net"
    }
    # Spares are kept dont_touch, which also bars a change of connection
    $inst setDoNotTouch 0
    foreach pin_net $pins {
        eco_connect $block $spare {*}$pin_net
    }
    eco_connect $block $spare Y $output
    $inst setDoNotTouch 1
    incr spares_used
}

# Existing pins onto the new nets
set rewired 0
foreach rewire $eco_rewires {
    lassign $rewire inst_name pin old_name new_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_eco: no instance $inst_name"
    }
    set old [[$inst findITerm $pin] getNet]
    if {$old eq "NULL" || [$old getName] ne $old_name} {
        error "metal_eco: $inst_name/$pin is not on $old_name"
    }
    eco_connect $block $inst_name $pin $new_name
    incr rewired
}
puts "metal_eco: $spares_used spare cells connected, $rewired pins rewired, [dict size $changed] nets changed"

# No cell may have been added, removed, moved, resized or changed in flavour
set cells_after 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        error "metal_eco: cell $name was added"
    }
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "metal_eco: cell $name was moved or changed"
    }
    incr cells_after
}
if {$cells_after != [dict size $cells_before]} {
    error "metal_eco: [expr {[dict size $cells_before] - $cells_after}] cells removed"
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

proc eco_failed_nets {block text} {
    set nets [dict create]
    foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "metal_eco: no instance in $pin_name"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# A pin of an untouched net can lose its access point next to a rerouted one
# (DRT-1231). Such nets lose their wires too, three attempts at most.
source $::env(LIRA_ROOT)/flow/eco/route_rules.tcl
set released_rules [lira_release_route_rules $block $changed]
set drc_report $out/metal_route_drc.rpt
file delete -force $drc_report
set attempts 0
set offset [file size $::env(LIRA_METAL_LOG)]
while {[catch {detailed_route -verbose 1 -output_drc $drc_report} message]} {
    incr attempts
    flush stdout
    set log [open $::env(LIRA_METAL_LOG)]
    seek $log $offset
    set nets [eco_failed_nets $block [read $log]]
    close $log
    if {[dict size $nets] == 0 || $attempts >= 3} {
        error "metal_eco: detailed_route failed after $attempts attempts: $message"
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "metal_eco: attempt $attempts, [dict size $nets] nets without pin access rerouted: [dict keys $nets]"
    set offset [file size $::env(LIRA_METAL_LOG)]
}

set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations} {
    error "metal_eco: detailed route left $violations violations ($drc_report)"
}
puts "metal_eco: detailed route clean after [expr {$attempts + 1}] attempts"
lira_restore_route_rules $released_rules

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_db      $out/7_metal.odb
write_verilog $out/7_metal.v
