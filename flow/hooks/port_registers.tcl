# =============================================================================
# port_registers.tcl
# Registers on the timed paths of the data ports
# =============================================================================

# Endpoints of the paths from the inputs that excluded_inputs does not match,
# and startpoints of the paths to the outputs, as a dict of instance name to
# dbInst. Cells without a clock pin and clock gates are left out.
proc lira_port_registers {excluded_inputs} {
    set inputs {}
    foreach port [all_inputs] {
        if {![regexp $excluded_inputs [get_full_name $port]]} {
            lappend inputs $port
        }
    }

    set pins {}
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [get_property $path_end endpoint]
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 100000] {
        lappend pins [get_property $path_end startpoint]
    }

    set registers [dict create]
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || ![llength [get_pins -quiet -of_objects $cell -filter "is_clock"]]} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        dict set registers [$inst getName] $inst
    }
    return $registers
}
