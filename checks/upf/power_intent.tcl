set commands {}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

# every value as a list of its elements, each element as a list of its words
proc json_value {value} {
    set elements {}
    foreach element $value {
        set words {}
        foreach word $element {
            lappend words [json_string $word]
        }
        lappend elements "\[[join $words ,]\]"
    }
    return "\[[join $elements ,]\]"
}

proc record {name args} {
    set positional {}
    set options {}
    while {[llength $args] > 0} {
        set args [lassign $args word]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {[llength $args] > 0 && ![string match -* [lindex $args 0]]} {
                set args [lassign $args value]
            } else {
                set value true
            }
            lappend options "\[[json_string [string range $word 1 end]],[json_value $value]\]"
        } else {
            lappend positional [json_string $word]
        }
    }
    lappend ::commands "{\"command\":[json_string $name],\"positional\":\[[join $positional ,]\],\"options\":\[[join $options ,]\]}"
}

set upf_commands {
    upf_version create_supply_port create_supply_net connect_supply_net create_supply_set
    create_power_domain add_port_state add_power_state create_pst add_pst_state set_isolation
    set_isolation_control set_level_shifter set_retention set_retention_control map_isolation_cell
    create_power_switch set_scope set_design_top associate_supply_set
}
foreach name $upf_commands {
    proc $name {args} "record $name {*}\$args"
}

# a command that is neither Tcl nor recorded stops the run
proc unknown {args} {
    error "unknown command [lindex $args 0]"
}

if {[catch {source [lindex $argv 0]} message]} {
    puts stderr "[lindex $argv 0]: $message"
    exit 1
}
puts "\[[join $commands ,\n]\]"
