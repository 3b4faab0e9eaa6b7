#==============================================================================
# check_database.tcl : layout loading and verdict lines for checks
#==============================================================================

source flow/settings.tcl

# A check that cannot finish prints its verdict as a failure and stops
proc check_abort {name limit message} {
    puts "error: $message"
    puts "CHECK $name none $limit FAIL"
    exit 1
}

proc check_verdict {name figure limit pass} {
    set verdict [expr {$pass ? "PASS" : "FAIL"}]
    puts "CHECK $name $figure $limit $verdict"
    exit [expr {$pass ? 0 : 1}]
}

# An .odb holds its libraries; a DEF is read over the kit's LEF.
proc load_layout {path} {
    if {![file exists $path]} { error "no layout database $path" }
    switch -- [file extension $path] {
        .odb {
            read_db $path
        }
        .def {
            read_lef $::tech_lef
            foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
            read_def $path
        }
        default { error "$path is neither .odb nor .def" }
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "$path holds no design" }
    return $block
}

# Instance names in the database escape the brackets of the RTL names
proc plain_name {object} {
    string map {\\ ""} [$object getName]
}
