# One timing view (a mode at a corner) in a process of its own
package require json

set handle [open $::env(ALRUBA_ARGS)]
set ::view [json::json2dict [read $handle]]
close $handle
proc arg {key} { dict get $::view $key }

set ::started [clock milliseconds]
proc stage {name} {
    puts [format "%-24s %8.1f s" $name [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc read_parasitics {} {
    set spef [arg spef]
    if {$spef eq ""} { return }
    set divider /
    set handle [open $spef]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} { break }
        if {[string match "*D_NET*" $line]} { break }
    }
    close $handle
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

# Corner
foreach library [arg liberty] { read_liberty $library }
read_db [arg database]
read_parasitics
set ::clock_tree_built 1
stage loaded

# Derates ahead of the SDC, so that the SDC's own derates win
set derate [arg derate]
set_timing_derate -early -cell_delay [expr {1.0 - $derate}]
set_timing_derate -late -cell_delay [expr {1.0 + $derate}]
set_timing_derate -early -net_delay [expr {1.0 - $derate}]
set_timing_derate -late -net_delay [expr {1.0 + $derate}]

# A latency on a pin is an instruction to the tree builder, and OpenSTA would
# take the clock as ideal from that pin on. We drop those, as sign-off does.
rename ::sta::set_clock_latency_cmd ::sta::sdc_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
    if {$pin eq "NULL"} { ::sta::sdc_clock_latency_cmd $clock $pin {*}$args }
}

# An input delay given against a register's clock pin (signoff's
# at_mean_arrival) launches at that pin, which the timed path does not show.
# We note the pin of each port and clock as the SDC sets it.
set ::input_references [dict create]
rename ::sta::set_input_delay_cmd ::sta::sdc_input_delay_cmd
proc ::sta::set_input_delay_cmd {pin edge clock clock_edge reference args} {
    if {$reference ne "NULL" && $clock ne "NULL"} {
        dict set ::input_references [get_full_name $pin] [sta::get_name $clock] $reference
    }
    ::sta::sdc_input_delay_cmd $pin $edge $clock $clock_edge $reference {*}$args
}

# Mode
dict for {name value} [arg vars] {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd [arg root]
foreach sdc [arg sdc] { source $sdc }
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# An SDC that asked for arrivals left reduced nets behind, so the parasitics
# are read a second time after it.
read_parasitics
stage constrained

# Every driven net must have parasitics. Drivers without a net, such as the
# tree builder's dummy loads, are listed by OpenSTA too and pass.
if {[arg spef] ne ""} {
    set listing [arg output].annotation
    report_parasitic_annotation -report_unannotated > $listing
    set handle [open $listing]
    set lines [split [read $handle] \n]
    close $handle
    file delete $listing
    set missing {}
    set listed 0
    foreach line $lines {
        set name [string trim $line]
        if {[string match "Found * unannotated drivers." $name]} {
            set listed [expr {![string match "* partially *" $name]}]
            continue
        }
        if {$name eq "" || !$listed} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            lappend missing $name
        } elseif {[$pin net] ne "NULL" && [llength [get_pins -quiet -of_objects [$pin net]]] > 1} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] driven nets have no parasitics in [arg spef], the first at [lindex $missing 0]"
    }
}

# A swap session answers commands on stdin in this view instead
if {[dict exists $::view session]} {
    source [file join [file dirname [info script]] swaps.tcl]
    exit
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc ns {value} {
    if {$value in {INF -INF null}} { return null }
    if {abs($value) > 1e20} { return null }
    return [format %.6f $value]
}

proc seconds_ns {value} {
    if {abs($value) > 1e10} { return null }
    return [format %.6f [expr {$value * 1e9}]]
}

# Names as the database spells them, which escapes brackets in instance names
proc net_name {net} {
    [sta::sta_to_db_net $net] getName
}

proc pin_name {pin} {
    if {[$pin is_top_level_port]} { return [get_full_name $pin] }
    set iterm [sta::sta_to_db_pin $pin]
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_slacks {pin} {
    list [get_property $pin slack_max] [get_property $pin slack_min]
}

proc lesser {a b} {
    if {$a eq "null" || $a eq "INF"} { return $b }
    if {$b eq "null" || $b eq "INF"} { return $a }
    expr {$b < $a ? $b : $a}
}

# Totals
set clocks [all_clocks]
if {[llength $clocks] == 0} { error "mode [arg mode] defines no clock" }
set period [get_property [lindex $clocks 0] period]
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
stage timed

# Capture slack of every instance with a timing check
set capture [dict create]
foreach pin [sta::endpoints] {
    if {[$pin is_top_level_port]} continue
    set inst [get_full_name [$pin instance]]
    lassign [pin_slacks $pin] setup hold
    if {[dict exists $capture $inst]} {
        lassign [dict get $capture $inst] old_setup old_hold
        set setup [lesser $old_setup $setup]
        set hold [lesser $old_hold $hold]
    }
    dict set capture $inst [list $setup $hold]
}

set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }

# Pins of every net, driver first
set pins_of [dict create]
set driver_of [dict create]
foreach net [get_nets *] {
    set name [net_name $net]
    set loads {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_pwr_gnd]} continue
        if {[$pin is_driver]} {
            if {![dict exists $driver_of $name]} { dict set driver_of $name $pin }
        } else {
            lappend loads $pin
        }
    }
    $iterator finish
    dict set pins_of $name $loads
}

# A clock net takes the worst capture slack of the registers below it. The
# launch side is already in its driver's slack.
set below [dict create]
proc capture_below {name} {
    global below capture clock_nets pins_of
    if {[dict exists $below $name]} { return [dict get $below $name] }
    dict set below $name {null null}
    set worst {null null}
    foreach pin [dict get $pins_of $name] {
        if {[$pin is_top_level_port]} {
            set slacks [pin_slacks $pin]
        } else {
            set inst [$pin instance]
            set slacks {null null}
            if {[dict exists $capture [get_full_name $inst]]} {
                set slacks [dict get $capture [get_full_name $inst]]
            }
            foreach out [get_pins -of_objects $inst -filter "direction == output"] {
                set net [$out net]
                if {$net eq "NULL"} continue
                set out_name [net_name $net]
                if {[dict exists $clock_nets $out_name] && $out_name ne $name} {
                    lassign [capture_below $out_name] setup hold
                    set slacks [list [lesser [lindex $slacks 0] $setup] [lesser [lindex $slacks 1] $hold]]
                }
            }
        }
        set worst [list [lesser [lindex $worst 0] [lindex $slacks 0]] [lesser [lindex $worst 1] [lindex $slacks 1]]]
    }
    dict set below $name $worst
    return $worst
}

set scene [sta::cmd_scene]
set net_lines {}
foreach net [get_nets *] {
    set name [net_name $net]
    set setup null
    set hold null
    set driver ""
    if {[dict exists $driver_of $name]} {
        set pin [dict get $driver_of $name]
        set driver [pin_name $pin]
        lassign [pin_slacks $pin] setup hold
    }
    if {[dict exists $clock_nets $name]} {
        lassign [capture_below $name] capture_setup capture_hold
        set setup [lesser $setup $capture_setup]
        set hold [lesser $hold $capture_hold]
    }
    set cap [format %.4f [expr {[$net capacitance $scene max] * 1e15}]]
    lappend net_lines "[json_string $name]: \[[ns $setup], [ns $hold], $cap, [json_string $driver]\]"
}

stage nets

# Endpoints in the band, each with the nets of its worst few paths. Nets of
# the clock network are split by side, so that the common part can be found.
proc path_nets {pins} {
    global clock_nets
    set data {}
    set clock {}
    foreach pin $pins {
        set net [$pin net]
        if {$net eq "NULL"} {
            if {![$pin is_top_level_port]} continue
            set name [get_full_name $pin]
        } else {
            set name [net_name $net]
        }
        if {[dict exists $clock_nets $name]} {
            if {$name ni $clock} { lappend clock $name }
        } elseif {$name ni $data} {
            lappend data $name
        }
    }
    list $data $clock
}

# Nets of one path from its clock source on, each once, with its role
proc ordered_nets {pins clock_role other_role} {
    global clock_nets
    set found {}
    set seen [dict create]
    foreach pin [lreverse $pins] {
        set net [$pin net]
        if {$net eq "NULL"} {
            if {![$pin is_top_level_port]} continue
            set name [get_full_name $pin]
        } else {
            set name [net_name $net]
        }
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set role [expr {[dict exists $clock_nets $name] ? $clock_role : $other_role}]
        lappend found [list $name $role]
    }
    return $found
}

# Clock pins of the checks. Each clock pin keeps its chain of loads from the
# clock source, as net and pin pairs, so that an edit on a clock net can be
# charged at the load pin that each clock pin sits behind.
proc pin_net_name {pin} {
    set net [$pin net]
    if {$net ne "NULL"} { return [net_name $net] }
    if {![$pin is_top_level_port]} { return "" }
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { return [[$bterm getNet] getName] }
    return [get_full_name $pin]
}

proc pin_term {pin} {
    if {[$pin is_top_level_port]} { return [list PIN [get_full_name $pin]] }
    set iterm [sta::sta_to_db_pin $pin]
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}

set chains [dict create]

# Loads of a clock path given from its source on. A clock that starts inside
# the block (a generated clock at a divider or at a port) takes the chain of
# the clock that feeds its source first, since its latency comes from there.
proc chain_from {pins} {
    set chain [upstream_chain [lindex $pins 0]]
    foreach pin $pins {
        if {![$pin is_driver]} { lappend chain [list [pin_net_name $pin] {*}[pin_term $pin]] }
    }
    return $chain
}

proc upstream_chain {pin} {
    global clock_nets driver_of
    if {[$pin is_top_level_port] && [$pin is_driver]} { return {} }
    if {[$pin is_driver]} {
        set inputs [get_pins -of_objects [$pin instance] -filter "direction == input"]
        foreach input $inputs {
            if {[dict exists $clock_nets [pin_net_name $input]]} { return [clock_chain $input] }
        }
        # A divided clock comes from a register's output: through that
        # register's clock pin
        foreach input $inputs {
            set name [pin_net_name $input]
            if {![dict exists $driver_of $name]} continue
            set driver [dict get $driver_of $name]
            if {[$driver is_top_level_port]} continue
            foreach other [get_pins -of_objects [$driver instance] -filter "direction == input"] {
                if {[dict exists $clock_nets [pin_net_name $other]]} {
                    return [concat [clock_chain $other] [list [list $name {*}[pin_term $input]]]]
                }
            }
        }
        return {}
    }
    set name [pin_net_name $pin]
    if {![dict exists $driver_of $name]} { return {} }
    return [clock_chain [dict get $driver_of $name]]
}

# Chain of a clock pin from the timer's clock path to it, the path of the
# named clock where there are several
proc clock_chain {pin {clock ""}} {
    global chains
    set label [pin_name $pin]
    if {[dict exists $chains $label]} { return [dict get $chains $label] }
    dict set chains $label {}
    set found {}
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {![string match "*(clock prop)*" $tag]} continue
                if {![llength $found] || [lindex $tag 3] eq $clock} { set found [lreverse [$path pins]] }
            }
            $paths finish
        }
    }
    set chain {}
    if {[llength $found]} { set chain [chain_from $found] }
    dict set chains $label $chain
    return $chain
}

# The leading clock part of a path's pins, from the source to the launch
# clock pin, and that pin's label
proc launch_clock {pins} {
    global chains clock_nets
    set part {}
    foreach pin [lreverse $pins] {
        if {![dict exists $clock_nets [pin_net_name $pin]]} break
        lappend part $pin
    }
    set last ""
    foreach pin $part {
        if {![$pin is_driver]} { set last $pin }
    }
    if {$last eq ""} { return "" }
    set label [pin_name $last]
    if {![dict exists $chains $label]} { dict set chains $label [chain_from $part] }
    return $label
}

proc capture_clock {pins} {
    global chains
    if {![llength $pins]} { return "" }
    set label [pin_name [lindex $pins 0]]
    if {![dict exists $chains $label]} { dict set chains $label [chain_from [lreverse $pins]] }
    return $label
}

proc chain_nets {label} {
    global chains
    set names {}
    foreach link [dict get $chains $label] {
        if {[lindex $link 0] ni $names} { lappend names [lindex $link 0] }
    }
    return $names
}

# A check against a generated clock defined at a port (a forwarded clock)
# has no clock path: its capture edge is the clock's arrival at that port.
proc generated_port {end} {
    set clock [$end target_clk]
    if {$clock eq "NULL" || ![$clock is_generated]} { return "" }
    foreach pin [$clock sources] {
        if {[$pin is_top_level_port]} {
            clock_chain $pin
            return [pin_name $pin]
        }
    }
    return ""
}

# The band reaches from zero, or from the worst slack where that is positive.
set band [expr {[arg band_fraction] * $period}]
set limits [dict create]
foreach {check worst} [list setup $setup_worst hold $hold_worst] {
    set limit $band
    if {abs($worst) < 1e10} { set limit [expr {max($band, $worst * 1e9 + $band)}] }
    dict set limits $check $limit
}
# Each net keeps the slack of the best listed path through it, so that an
# edit is charged only for what it takes beyond that path's lead.
set ends [dict create]
set objects [dict create]
foreach {check min_max} {setup max hold min} {
    foreach end [find_timing_paths -path_delay $min_max -group_path_count 10000000 \
                     -endpoint_path_count [arg paths_per_endpoint] -unique_paths_to_endpoint \
                     -slack_max [dict get $limits $check]] {
        set pin [pin_name [$end pin]]
        set slack [expr {[$end slack] * 1e9}]
        set path_pins [[$end path] pins]
        lassign [path_nets $path_pins] data launch
        set launch_pin [launch_clock $path_pins]
        set reference ""
        set referenced {}
        if {$launch_pin eq "" && [[lindex $path_pins end] is_top_level_port]} {
            set start [get_full_name [lindex $path_pins end]]
            set clock [lindex [[$end path] tag] 3]
            if {[dict exists $::input_references $start $clock]} {
                set reference_pin [dict get $::input_references $start $clock]
                clock_chain $reference_pin $clock
                set launch_pin [pin_name $reference_pin]
                set reference $launch_pin
                set referenced [chain_nets $launch_pin]
            }
        }
        foreach name [lreverse $referenced] {
            if {$name ni $launch} { lappend launch $name }
        }
        set target [$end target_clk_path]
        set capture_nets {}
        set capture_pin ""
        if {$target ne "NULL" && $target ne ""} {
            lassign [path_nets [$target pins]] other capture_nets
            set capture_nets [concat $other $capture_nets]
            set capture_pin [capture_clock [$target pins]]
        } else {
            set capture_pin [generated_port $end]
            if {$capture_pin ne ""} { set capture_nets [chain_nets $capture_pin] }
        }
        # An output port timed against a register's clock pin or a forwarded
        # clock is captured at that pin
        if {[[$end pin] is_top_level_port] && $capture_pin ne ""} { set reference $capture_pin }
        set key [list $pin $check]
        if {![dict exists $ends $key]} {
            dict set ends $key [dict create slack $slack data {} launch {} capture {} best {} launch_pins {} \
                                    capture_pin "" reference_pin ""]
        }
        set entry [dict get $ends $key]
        dict set entry slack [expr {min($slack, [dict get $entry slack])}]
        if {$launch_pin ne ""} {
            set pins [dict get $entry launch_pins]
            if {![dict exists $pins $launch_pin] || $slack < [dict get $pins $launch_pin]} {
                dict set entry launch_pins $launch_pin $slack
            }
        }

        # The guard's last round undoes edits on the worst path alone
        if {![dict exists $entry worst] || $slack < [dict get $entry worst_slack]} {
            set path_order [lmap name $referenced { list $name launch }]
            lappend path_order {*}[ordered_nets [[$end path] pins] launch data]
            if {$target ne "NULL" && $target ne ""} {
                lappend path_order {*}[ordered_nets [$target pins] capture capture]
            }
            dict set entry worst $path_order
            dict set entry worst_slack $slack
            dict set entry capture_pin $capture_pin
            dict set entry reference_pin $reference
        }
        foreach role {data launch capture} names [list $data $launch $capture_nets] {
            foreach name $names {
                if {$name ni [dict get $entry $role]} { dict lappend entry $role $name }
                if {![dict exists $entry best $name] || $slack < [dict get $entry best $name]} {
                    dict set entry best $name $slack
                }
            }
        }
        dict set ends $key $entry
        dict set objects $pin [$end pin]
    }
}

proc json_list {names} {
    return "\[[join [lmap name $names {json_string $name}] ", "]\]"
}

stage paths

# Sign-off picks the register nearest the clock's mean arrival again on the
# edited block, so a port delay given against it follows the mean, not the
# register picked here. Each load of the clock's tree gets the share of the
# clock's registers behind it, and the picked register its offset from the
# mean, which bounds the step when another register is picked.
set mean_lines {}
if {[array exists ::clock_arrival::chosen]} {
    set measured {}
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set clock [lindex [split $key ,] 0]
        if {$clock in $measured} continue
        lappend measured $clock
        lassign [::clock_arrival::measure $clock] name registers means
        set chosen $::clock_arrival::chosen($key)
        if {![dict size $means] || ![dict exists $registers $chosen]} continue
        set corner [lindex [dict keys $means] 0]
        set mean [dict get $means $corner]
        set share [expr {1.0 / [dict size $registers]}]
        set loads [dict create]
        dict for {pin corners} $registers {
            foreach link [clock_chain $pin $clock] {
                dict set loads $link [expr {([dict exists $loads $link] ? [dict get $loads $link] : 0.0) + $share}]
            }
        }
        set load_lines [lmap {link weight} $loads {
            format {[%s, %s, %s, %.6g]} {*}[lmap item $link { json_string $item }] $weight
        }]
        set offset [expr {([dict get $registers $chosen $corner] - $mean) * 1e9}]
        lappend mean_lines "[json_string [pin_name $chosen]]: {\"clock\": [json_string $name],\
 \"offset_ns\": [format %.6f $offset], \"loads\": \[[join $load_lines ", "]\]}"
    }
}
stage means

set end_lines {}
foreach pin [lsort [dict keys $objects]] {
    lassign [pin_slacks [dict get $objects $pin]] setup hold
    set setup [ns $setup]
    set hold [ns $hold]
    set paths {}
    foreach check {setup hold} {
        set key [list $pin $check]
        if {![dict exists $ends $key]} continue
        set entry [dict get $ends $key]
        set worst [dict get $entry slack]
        set $check [format %.6f $worst]
        set gaps {}
        dict for {name best} [dict get $entry best] {
            if {$best - $worst > 1e-6} { lappend gaps "[json_string $name]: [format %.6f [expr {$best - $worst}]]" }
        }
        set worst_nets [lmap pair [dict get $entry worst] {
            format {[%s, %s]} [json_string [lindex $pair 0]] [json_string [lindex $pair 1]]
        }]
        set launch_pins [lmap {name best} [dict get $entry launch_pins] {
            format {%s: %.6f} [json_string $name] [expr {max($best - $worst, 0.0)}]
        }]
        set clock_pins {}
        foreach role {capture_pin reference_pin} {
            set name [dict get $entry $role]
            lappend clock_pins "[json_string $role]: [expr {$name eq "" ? "null" : [json_string $name]}]"
        }
        lappend paths "[json_string $check]: {\"data\": [json_list [dict get $entry data]],\
 \"launch\": [json_list [dict get $entry launch]], \"capture\": [json_list [dict get $entry capture]],\
 \"gap\": {[join $gaps ", "]}, \"worst\": \[[join $worst_nets ", "]\],\
 \"launch_pins\": {[join $launch_pins ", "]}, [join $clock_pins ", "]}"
    }
    lappend end_lines "\[[json_string $pin], $setup, $hold, {[join $paths ", "]}\]"
}

set handle [open [arg output].part w]
puts $handle "{"
puts $handle "\"view\": [json_string [arg view]], \"mode\": [json_string [arg mode]], \"corner\": [json_string [arg corner]],"
puts $handle "\"spef\": [json_string [arg spef]], \"band_ns\": [format %.6f $band],"
puts $handle "\"setup_limit_ns\": [format %.6f [dict get $limits setup]], \"hold_limit_ns\": [format %.6f [dict get $limits hold]],"
puts $handle "\"period_ns\": [format %.6f $period],"
puts $handle "\"setup_wns_ns\": [seconds_ns [expr {min($setup_worst, 0.0)}]], \"setup_tns_ns\": [seconds_ns $setup_tns],"
puts $handle "\"hold_wns_ns\": [seconds_ns [expr {min($hold_worst, 0.0)}]], \"hold_tns_ns\": [seconds_ns $hold_tns],"
puts $handle "\"setup_worst_ns\": [seconds_ns $setup_worst], \"hold_worst_ns\": [seconds_ns $hold_worst],"
# The chains of the clock pins that a check names
set named [dict create]
dict for {key entry} $ends {
    foreach name [list {*}[dict keys [dict get $entry launch_pins]] [dict get $entry capture_pin]] {
        if {$name ne ""} { dict set named $name 1 }
    }
}
set chain_lines {}
dict for {name chain} $chains {
    if {![dict exists $named $name]} continue
    set links [lmap link $chain { format {[%s, %s, %s]} {*}[lmap item $link { json_string $item }] }]
    lappend chain_lines [format {%s: [%s]} [json_string $name] [join $links ", "]]
}
puts $handle "\"clock_pins\": {[join $chain_lines ",\n"]},"
puts $handle "\"mean_references\": {[join $mean_lines ",\n"]},"
puts $handle "\"nets\": {"
puts $handle [join $net_lines ",\n"]
puts $handle "},"
puts $handle "\"endpoints\": \["
puts $handle [join $end_lines ",\n"]
puts $handle "\]"
puts $handle "}"
close $handle
file rename -force [arg output].part [arg output]
stage written
