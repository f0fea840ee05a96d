# Report of one session of the views check (VIEWS_REPORT), shared by its scripts

set views_dir $::env(VIEWS_DIR)
set report_file $::env(VIEWS_REPORT)
set results {}
set report_lines {}

proc note {line} {
    lappend ::report_lines $line
    puts $line
}

proc verdict {passed item detail} {
    lappend ::results $passed
    note [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

proc write_report {} {
    set failed [expr {0 in $::results || ![llength $::results]}]
    lappend ::report_lines "END [expr {$failed ? "FAIL" : "PASS"}]"
    file mkdir [file dirname $::report_file]
    set handle [open $::report_file w]
    puts $handle [join $::report_lines \n]
    close $handle
    return $failed
}

# A session that stops early must still leave a failing report
proc give_up {item detail} {
    verdict 0 $item $detail
    write_report
    exit 1
}

proc read_error {message} {
    return "[string range [join [split [string trim $message] \n] " "] 0 160], see [file rootname $::report_file].log"
}

# A read runs with its messages caught, and fails on an error and on any
# warning of an object that was not found, because such a warning only drops
# the command that named the object.
proc run_read {command} {
    sta::with_output_to_variable messages { set code [catch { uplevel 2 $command } message] }
    puts -nonewline $messages
    if {$code} { return $message }
    foreach line [split $messages \n] {
        if {[regexp {^\[WARNING [A-Z]+-\d+\].* not found} $line]} { return $line }
    }
    return ""
}

# A read that fails stops the session with a failing report
proc try_read {item command} {
    set failure [run_read $command]
    if {$failure ne ""} { give_up $item "read failed: [read_error $failure]" }
}

# A read that fails fails its item, and the session goes on
proc attempt {item command} {
    set failure [run_read $command]
    if {$failure ne ""} {
        verdict 0 $item "read failed: [read_error $failure]"
        return 0
    }
    return 1
}

proc require_files {item files} {
    foreach file $files {
        if {![file readable $file] || [file size $file] == 0} { give_up $item "missing or empty $file" }
    }
}

# Kit, SRAM and tile views that every level links against
proc read_kit_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(SRAM_LEF)
}

proc read_corner_libs {corner} {
    foreach lib $::env(LIBS_$corner) {
        read_liberty $lib
    }
    read_liberty $::env(SRAM_LIB)
}

proc view {name} {
    return $::views_dir/$name
}
