# Kit views and layout reading for the check scripts that run in the router

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

# A .odb is read as it is. A DEF needs the kit's LEF first.
proc read_layout {path} {
    if {![file readable $path]} {
        error "$path cannot be read"
    }
    if {[file extension $path] eq ".odb"} {
        read_db $path
    } else {
        read_lef $::platform/lef/asap7_tech_1x_201209.lef
        foreach vt {R L SL} {
            read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        read_lef $::platform/lef/fakeregfile_128x64.lef
        read_lef $::platform/lef/fakeram7_64x28.lef
        read_def $path
    }
    if {[ord::get_db_block] eq "NULL"} {
        error "$path holds no design"
    }
}

# Liberty of one corner (SS, TT or FF) for the three threshold flavours, and
# the SRAMs' single typical view. The kit ships two releases of some groups,
# and only the first of each is read.
proc read_corner_liberty {tag {corner ""}} {
    set lib_dir $::platform/lib/NLDM
    set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]
            if {![llength $files]} {
                error "no $group $vt $tag Liberty in $lib_dir"
            }
            read_liberty {*}$option [lindex $files 0]
        }
    }
    read_liberty {*}$option $lib_dir/fakeregfile_128x64.lib
    read_liberty {*}$option $lib_dir/fakeram7_64x28.lib
}
