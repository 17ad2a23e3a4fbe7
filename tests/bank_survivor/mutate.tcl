# Writes a mutant of cse_bank under the module name cse_bank_mutant
# usage: tclsh mutate.tcl MUTANT SOURCE OUTPUT

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh mutate.tcl MUTANT SOURCE OUTPUT"
    exit 1
}
lassign $argv mutant source output

set file [open $source r]
set text [read $file]
close $file

# Every pattern must match exactly once, or the source is not the one that
# the mutant was drawn on.
proc substitute_once {pattern replacement} {
    upvar text text
    set count [regsub -all -- $pattern $text $replacement result]
    if {$count != 1} {
        puts stderr "mutate.tcl: $count matches, not 1, for $pattern"
        exit 1
    }
    set text $result
}

switch -- $mutant {
    address_load_always {
        # stage1_address leaves the request block and loads on every edge
        set pattern {(\n    if \(request\) begin\n(?:      [^\n]*\n)*?)      stage1_address <= ([^\n]*);\n}
        if {![regexp -- $pattern $text whole block value]} {
            puts stderr "mutate.tcl: no stage1_address load under request in $source"
            exit 1
        }
        substitute_once $pattern {\1}
        set always "\n  always_ff @(posedge clk) begin\n    if (1'b1) begin\n      stage1_address <= $value;\n    end\n  end\n"
        substitute_once {\nendmodule\n} "[string map [list \\ \\\\ & \\&] $always]\nendmodule\n"
    }
    address_bit4_zero {
        substitute_once {(\n      stage1_address <= \(\{7\{valid\}\} & )address\)} {\1(address \& 7'b1101111))}
    }
    default {
        puts stderr "mutate.tcl: unknown mutant $mutant (address_load_always, address_bit4_zero)"
        exit 1
    }
}

substitute_once {\nmodule cse_bank \(} "\nmodule cse_bank_mutant ("

file mkdir [file dirname $output]
set file [open $output w]
puts -nonewline $file $text
close $file
puts "mutate.tcl: $mutant of $source in $output"
