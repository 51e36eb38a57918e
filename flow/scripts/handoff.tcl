# Hand-off views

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

proc captured {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

set view $::env(HANDOFF_VIEW)

# layout
foreach lef $::env(HANDOFF_LEFS) {
    read_lef [require $lef]
}
if {$view in {model timing}} {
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

    timing {
        # Both modes share the corner's libraries and parasitics, one scene each. A clock
        # command acts on the mode read last, so each mode is propagated right after its SDC.
        set corner $::env(HANDOFF_CORNER)
        set modes $::env(HANDOFF_MODES)
        foreach {mode sdc} $modes {
            read_sdc -mode $mode [require $sdc]
            set_propagated_clock [all_clocks]
        }
        read_spef -name $corner [require $::env(HANDOFF_SPEF)]
        foreach {mode sdc} $modes {
            define_scene ${mode}_$corner -mode $mode -liberty $::env(HANDOFF_LIBS) -spef $corner
        }

        foreach {mode sdc} $modes {
            set scene ${mode}_$corner
            set figures {}
            foreach {name min_max} {setup max hold min} {
                set worst [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e9}]
                if {abs($worst) > 1e6} {
                    error "handoff: no timed $name path in mode $mode at $corner"
                }
                set total [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max] * 1e9}]
                lappend figures [format "  %-22s %9.3f" "worst $name slack" $worst]
                lappend figures [format "  %-22s %9.3f" "$name TNS" $total]
            }
            set setup_groups [captured report_checks -scenes $scene -path_delay max -format summary]
            set hold_groups [captured report_checks -scenes $scene -path_delay min -format summary]
            set violators [captured report_check_types -scenes $scene -violators -max_delay -min_delay \
                -recovery -removal -clock_gating_setup -clock_gating_hold]
            set setup_path [captured report_checks -scenes $scene -path_delay max -format full_clock_expanded \
                -fields {slew cap fanout} -digits 3]
            set hold_path [captured report_checks -scenes $scene -path_delay min -format full_clock_expanded \
                -fields {slew cap fanout} -digits 3]
            if {[string match "*(ideal)*" $setup_path$hold_path]} {
                error "handoff: mode $mode takes ideal clocks"
            }

            set path [file join $::env(HANDOFF_OUT) $scene.rpt]
            set report [open $path w]
            puts $report "Timing of $::env(HANDOFF_TOP) in mode $mode at $corner"
            puts $report ""
            puts $report "layout       $::env(HANDOFF_DEF)"
            puts $report "constraints  $sdc"
            puts $report "libraries    [join $::env(HANDOFF_LIBS) "\n             "]"
            puts $report "parasitics   $::env(HANDOFF_SPEF)"
            puts $report "             extracted with the platform's one nominal RC model at every corner"
            puts $report "clocks       propagated through the tree"
            puts $report ""
            puts $report "Summary (ns)"
            puts $report [join $figures "\n"]
            puts $report ""
            puts $report "Worst setup slack by path group"
            puts $report $setup_groups
            puts $report "Worst hold slack by path group"
            puts $report $hold_groups
            puts $report "Timing violations"
            puts $report $violators
            puts $report ""
            puts $report "Worst setup path of each path group"
            puts $report $setup_path
            puts $report "Worst hold path of each path group"
            puts $report $hold_path
            close $report
            written $path
        }
    }

    default {
        error "handoff: unknown view $view"
    }
}
