# eqcheck job for a netlist against the RTL reference of gatesyn ref
# tclsh tools/equiv_job.tcl DIR TOP CLOCKS CONSTANTS REMOVED_PORTS LIBRARY...
# DIR holds in/reference.v (with .boxes), in/netlist.v and, from synthesis,
# in/hints. CONSTANTS is a list of port=value, REMOVED_PORTS a list of outputs
# that the reference lacks.
set libraries [lassign $argv directory top clocks constants removed_ports]

# netlist without the removed outputs
if {[llength $removed_ports]} {
    set channel [open $directory/in/netlist.v]
    set netlist [read $channel]
    close $channel
    regexp -indices {module\s+\S+\s*\([^;]*\);} $netlist header
    set head [string range $netlist 0 [lindex $header 1]]
    set body [string range $netlist [lindex $header 1]+1 end]
    foreach port $removed_ports {
        if {![regsub "(\[(,\\s])$port\\s*,\\s*" $head {\1} head]
            && ![regsub ",\\s*$port\\s*\\)" $head ")" head]} {
            error "port $port is not in the netlist's port list"
        }
        if {![regsub "\\n(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]+\\\]\\s*)?)$port\\s*;" $body "\n\\1wire\\2$port;" body]} {
            error "port $port has no output declaration"
        }
    }
    set channel [open $directory/in/netlist.v w]
    puts -nonewline $channel $head$body
    close $channel
}

# job
proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}
set job [open $directory/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/reference.v', 'in/reference.v.boxes']}
puts $job {  - ['in/netlist.v', 'in/reference.v.boxes']}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libraries]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"

# The two clocks are unrelated, which the pulse rule cannot judge.
puts $job "control_rule: off"

# Clock gates that synthesis infers stand for the enables of their flops.
puts $job "clock_gates: as_enables"
if {[llength $constants]} {
    puts $job "constants: {[join [lmap pair $constants {string map {= {: }} $pair}] {, }]}"
}
if {[file isdirectory $directory/in/hints]} {
    puts $job {hints: ['in/hints']}
}
puts $job "budget_wall_s: 1800"
puts $job "threads: 4"
puts $job {report_json: 'report.json'}
puts $job {log_file: 'eqcheck.log'}
close $job
