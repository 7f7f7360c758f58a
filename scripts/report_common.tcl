# Layout, report file and verdict shared by the target reports

proc report_line {text} {
    puts $::report $text
    puts $text
}

# A report that cannot be made fails with its reason
proc report_refuse {reason} {
    report_line "FAIL $::report_name: $reason"
    close $::report
    exit 1
}

proc report_verdict {passed text} {
    report_line "[expr {$passed ? "PASS" : "FAIL"}] $::report_name: $text"
    close $::report
    exit [expr {$passed ? 0 : 1}]
}

proc required_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        report_refuse "$variable is not set"
    }
    set path $::env($variable)
    if {![file readable $path]} {
        report_refuse "$variable names $path, which cannot be read"
    }
    return $path
}

# The router's own database, or a DEF with its LEFs
proc read_layout {} {
    set layout [required_file REPORT_LAYOUT]
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        if {![info exists ::env(REPORT_LEFS)] || $::env(REPORT_LEFS) eq ""} {
            report_refuse "REPORT_LEFS is not set for the DEF $layout"
        }
        foreach lef $::env(REPORT_LEFS) {
            read_lef $lef
        }
        read_def $layout
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        report_refuse "no design in $layout"
    }
    set commit [expr {[info exists ::env(REPORT_COMMIT)] ? $::env(REPORT_COMMIT) : "unknown"}]
    report_line "layout $layout of [clock format [file mtime $layout] -format {%Y-%m-%d %H:%M}], project commit $commit"
    return $block
}

proc microns {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

# Fill, decap and tap cells carry no logic
proc is_physical_only {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

set report_name $::env(REPORT_NAME)
set report_path $::env(REPORT_FILE)
file mkdir [file dirname $report_path]
set report [open $report_path [expr {[info exists ::env(REPORT_APPEND)] && $::env(REPORT_APPEND) ? "a" : "w"}]]
