# Constraint checks

# Read an SDC and stop on any object that it names and the design lacks
proc read_constraints {sdc} {
    # with_output_to_variable runs its body at global level and returns any error as its result.
    set ::constraints_file $sdc
    set failure [with_output_to_variable ::constraints_messages {
        read_sdc $::constraints_file
    }]
    puts -nonewline $::constraints_messages
    if {$failure ne ""} {
        error "constraints: $sdc failed: $failure"
    }
    set missing [regexp -all -line {not found} $::constraints_messages]
    if {$missing} {
        error "constraints: $missing names in $sdc match nothing"
    }
    puts "constraints: read $sdc"
}

# Stop on unconstrained endpoints, unclocked registers, ports without delays and loops
proc check_constraints {report} {
    check_setup -verbose > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set problems [regexp -all -line -inline {^Warning: There (?:are|is) .*$} $text]
    foreach line $problems {
        puts "constraints: $line"
    }
    if {[llength $problems]} {
        error "constraints: check_setup found [llength $problems] kinds of problem, see $report"
    }
    puts "constraints: check_setup clean"
}

# Connect every instance to the supplies and stop on any supply pin left open
proc check_supplies {} {
    global_connect
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "supplies: open pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open_pins
            }
        }
    }
    if {$open_pins} {
        error "supplies: $open_pins supply pins are not connected"
    }
    puts "supplies: every supply pin connected"
}
