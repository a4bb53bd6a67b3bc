source [file join [file dirname [info script]] clock_report.tcl]

clock_report grt
