# Reader for flat gate-level Verilog netlists

namespace eval netlist {}

# Returns a dict with the keys module, ports, cells, pins and assigns.
#   cells    instance -> cell name
#   pins     instance -> {pin net ...}, with only single-net connections
#   assigns  net -> the net or constant it is assigned from
# Names lose their escape, so "\u_bank.data[3] " and "u_bank.data[3]" are
# the same net. Errors out on anything it cannot read, so that a check built
# on it fails rather than counting a part of the netlist.
proc netlist::read {path {top ""}} {
    if {![file readable $path]} {
        error "netlist $path cannot be read"
    }
    set channel [open $path]
    set text [::read $channel]
    close $channel

    # comments and attributes
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text

    # modules
    set modules [dict create]
    foreach chunk [split [string map {endmodule \x01} $text] \x01] {
        if {![regexp -indices {\mmodule\s+(\\?[^\s(;#]+)} $chunk -> range]} continue
        set name [string range $chunk {*}$range]
        set header_end [string first ";" $chunk [lindex $range 1]]
        dict set modules [string trimleft $name \\] [string range $chunk $header_end+1 end]
    }
    if {[dict size $modules] == 0} {
        error "netlist $path holds no module"
    }
    if {$top eq ""} {
        set top [lindex [dict keys $modules] end]
    }
    if {![dict exists $modules $top]} {
        error "netlist $path has no module $top"
    }

    set cells [dict create]
    set pins [dict create]
    set assigns [dict create]
    set ports {}
    foreach statement [split [dict get $modules $top] ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        set keyword [lindex [split $statement " \t\n("] 0]
        switch -- $keyword {
            input - output - inout {
                regsub {^\w+\s+(wire\s+|reg\s+)?(\[[^\]]*\]\s*)?} $statement "" names
                foreach name [split $names ,] {
                    lappend ports [netlist::name [string trim $name]]
                }
                continue
            }
            wire - reg - tri - supply0 - supply1 - timescale {
                continue
            }
            assign {
                if {![regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
                    error "netlist $path: cannot read '$statement'"
                }
                dict set assigns [netlist::name $target] [netlist::name $source]
                continue
            }
        }
        if {![regexp {^(\\?\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> cell instance body]} {
            error "netlist $path: cannot read '[string range $statement 0 120]'"
        }
        set instance [netlist::name $instance]
        set cell [string trimleft $cell \\]
        if {[dict exists $modules $cell]} {
            error "netlist $path is hierarchical ($instance is a $cell); give a flat netlist"
        }
        dict set cells $instance $cell
        set connections {}
        foreach {whole pin net} [regexp -all -inline {\.\s*(\w+)\s*\(([^()]*)\)} $body] {
            set net [string trim $net]
            if {$net eq "" || [string index $net 0] eq "\{"} continue
            lappend connections $pin [netlist::name $net]
        }
        dict set pins $instance $connections
    }
    return [dict create module $top ports $ports cells $cells pins $pins assigns $assigns]
}

proc netlist::name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
        regsub {\s+} $text "" text
    }
    return $text
}

# ASAP7 cell groups
proc netlist::is_standard_cell {cell} {
    regexp {_ASAP7_75t_(R|L|SL)$} $cell
}

proc netlist::is_physical_only {cell} {
    regexp {^(TAPCELL|FILLER|DECAP)} $cell
}

proc netlist::is_flop {cell} {
    regexp {^(DFF|SDF)\w*_ASAP7_75t_} $cell
}

proc netlist::is_clock_gate {cell} {
    regexp {^ICG\w*_ASAP7_75t_} $cell
}

proc netlist::is_buffer {cell} {
    regexp {^(BUF|HB\d|CKBUF)\w*_ASAP7_75t_} $cell
}

proc netlist::is_inverter {cell} {
    regexp {^(INV|CKINV)\w*_ASAP7_75t_} $cell
}

# Output pins of the kit's cells, by name
proc netlist::is_output_pin {pin} {
    expr {$pin in {Y Q QN GCLK H L CON SN}}
}

# net -> {instance pin} of the cell output that drives it
proc netlist::drivers {design} {
    set drivers [dict create]
    dict for {instance connections} [dict get $design pins] {
        foreach {pin net} $connections {
            if {[netlist::is_output_pin $pin]} {
                dict set drivers $net [list $instance $pin]
            }
        }
    }
    return $drivers
}
