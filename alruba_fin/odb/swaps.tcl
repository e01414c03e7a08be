# Candidate swaps timed in one view, sourced by timing.tcl once the view is loaded.
# Commands come one a line on stdin. Each answer goes to the answer file, and
# a line on stdout that starts with @@ says it is there. OpenROAD's own stdout
# breaks long lines, so the slacks never go that way.
#   baseline                  slacks of every watched pin
#   try ID INST MASTER ...    the slacks that the swaps change, then undone
#   commit INST MASTER ...    swaps kept, and the slacks that they changed
#   quit

proc session_json {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc session_db_name {pin} {
    if {[$pin is_top_level_port]} { return [get_full_name $pin] }
    set iterm [sta::sta_to_db_pin $pin]
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Watched endpoints
set handle [open [arg session]]
set watch [json::json2dict [read $handle]]
close $handle
set wanted [dict create]
foreach check {setup hold} {
    foreach name [dict get $watch $check] { dict set wanted $name 1 }
}
set wanted_insts [dict create]
dict for {name _} $wanted {
    set slash [string last / $name]
    if {$slash > 0} { dict set wanted_insts [string range $name 0 [expr {$slash - 1}]] 1 }
}

# Instances and pins by database name
set ::cells [dict create]
set ::pins [dict create]
foreach cell [get_cells *] {
    set name [[sta::sta_to_db_inst $cell] getName]
    dict set ::cells $name $cell
    if {![dict exists $wanted_insts $name]} continue
    foreach pin [get_pins -of_objects $cell] {
        set pin_label [session_db_name $pin]
        if {[dict exists $wanted $pin_label]} { dict set ::pins $pin_label $pin }
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $wanted $name]} { dict set ::pins $name [sta::find_pin $name] }
}
set ::watched {}
foreach check {setup hold} property {slack_max slack_min} {
    foreach name [dict get $watch $check] {
        if {[dict exists $::pins $name]} { lappend ::watched [list $check $name [dict get $::pins $name] $property] }
    }
}
stage "session ready"
puts "@@ ready [dict size $::pins] of [dict size $wanted] pins, [llength $::watched] checks, [dict size $::cells] cells"
flush stdout

proc slack_of {pin property} {
    set value [get_property $pin $property]
    if {$value in {INF -INF} || abs($value) > 1e20} { return null }
    return [format %.6f $value]
}

proc read_slacks {} {
    set found [dict create]
    foreach item $::watched {
        lassign $item check name pin property
        dict set found [list $check $name] [slack_of $pin $property]
    }
    return $found
}

proc answer {word text} {
    set handle [open [arg answer].part w]
    puts $handle $text
    close $handle
    file rename -force [arg answer].part [arg answer]
    puts "@@ $word"
}

proc changed {before after} {
    set items {}
    dict for {key value} $after {
        set old [dict get $before $key]
        if {$value eq $old} continue
        if {$value ne "null" && $old ne "null" && abs($value - $old) < 5e-5} continue
        lassign $key check name
        lappend items "\[[session_json $check], [session_json $name], $value\]"
    }
    return "\[[join $items ", "]\]"
}

proc swap_cells {pairs} {
    set old {}
    foreach {name master} $pairs {
        if {![dict exists $::cells $name]} { error "no cell $name" }
        set cell [dict get $::cells $name]
        lappend old $name [get_property $cell ref_name]
        set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$lib_cell eq ""} { error "no library cell $master" }
        replace_cell $cell $lib_cell
    }
    return $old
}

set ::current [read_slacks]
while {[gets stdin line] >= 0} {
    set words [split [string trim $line]]
    set command [lindex $words 0]
    if {$command eq "quit"} break
    if {[catch {
        switch -- $command {
            baseline {
                set items {}
                dict for {key value} $::current {
                    lassign $key check name
                    lappend items "\[[session_json $check], [session_json $name], $value\]"
                }
                answer baseline "\[[join $items ", "]\]"
            }
            try {
                set old [swap_cells [lrange $words 2 end]]
                set after [read_slacks]
                swap_cells $old
                answer try [changed $::current $after]
            }
            commit {
                swap_cells [lrange $words 1 end]
                set after [read_slacks]
                answer commit [changed $::current $after]
                set ::current $after
            }
            default { error "unknown command $command" }
        }
    } message]} {
        puts "@@ error [session_json $message]"
    }
    flush stdout
}
