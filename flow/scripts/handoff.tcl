# Hand-off views of the finished chip, one view a session, from the HANDOFF_* variables of flow/handoff.mk

proc require {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "handoff: missing or empty input $path"
    }
    return $path
}

proc written {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "handoff: $path was not written"
    }
    puts "handoff: wrote $path ([file size $path] bytes)"
}

set view $::env(HANDOFF_VIEW)

# layout
foreach lef $::env(HANDOFF_LEFS) {
    read_lef [require $lef]
}
if {$view eq "model"} {
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty [require $lib]
    }
}
read_def [require $::env(HANDOFF_DEF)]

switch $view {
    abstract {
        write_abstract_lef $::env(HANDOFF_LEF)
        written $::env(HANDOFF_LEF)
        write_verilog $::env(HANDOFF_NETLIST)
        written $::env(HANDOFF_NETLIST)
    }

    parasitics {
        # The platform's rules hold one nominal model, and the flow keeps no RC scale factor of
        # its own, so every corner is written with nominal parasitics. The max and min RC of the
        # sign-off corners are not applied here.
        define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
        extract_parasitics -ext_model_file [require $::env(HANDOFF_RULES)]
        write_spef $::env(HANDOFF_OUT)
        written $::env(HANDOFF_OUT)
    }

    model {
        # Only this corner's libraries are loaded. With several corners in one session the
        # model takes the slow corner's delays whatever scene is asked for.
        read_sdc [require $::env(HANDOFF_SDC)]
        set_propagated_clock [all_clocks]
        read_spef [require $::env(HANDOFF_SPEF)]
        write_timing_model -library_name munnar_chip_$::env(HANDOFF_CORNER) -cell_name munnar_chip \
            $::env(HANDOFF_OUT)
        written $::env(HANDOFF_OUT)
    }

    default {
        error "handoff: unknown view $view"
    }
}
