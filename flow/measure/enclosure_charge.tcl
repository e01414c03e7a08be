# The tool's all-metal extraction with the via metal of one layer drawn, or of all or none
package require json

set handle [open $::env(ALRUBA_ARGS)]
set job [json::json2dict [read $handle]]
close $handle
set ::drawn_layer [dict get $job layer]
set ::areas [open [dict get $job areas] w]
set ::wrapped 0

# The extraction script draws the metal and extracts in one pass, so its
# drawing step is wrapped as soon as it is defined instead of copied, and the
# figures follow that script as it stands. A layer that is not drawn keeps its
# pieces out of the wiring and out of the script's area line.
proc wrap_drawing {command code result operation} {
    if {[lindex $command 1] ne "merge_slivers"} { return }
    rename ::merge_slivers ::merge_slivers_every_layer
    proc ::merge_slivers {rects width} {
        upvar 1 metal metal net net
        if {$::drawn_layer ne "all" && $metal ne $::drawn_layer} { return {} }
        set drawn [merge_slivers_every_layer $rects $width]
        set total 0
        foreach {piece piece_area} $drawn { incr total [expr {round($piece_area)}] }
        puts $::areas "[$net getName]\t$metal\t$total"
        return $drawn
    }
    set ::wrapped 1
}
trace add execution proc leave wrap_drawing

source [dict get $job extract_script]

close $::areas
if {!$::wrapped} { error "[dict get $job extract_script] defines no merge_slivers to wrap" }
