# Design sources

# Take the sources from design.json, else every file in rtl/
# Nested objects are cut out first, so that only the top-level "files" list is read.
proc design_files {} {
    if {![file exists design.json]} { return [lsort [glob rtl/*.sv]] }
    set fd [open design.json]
    set text [string trim [read $fd]]
    close $fd
    set text [string range $text 1 end-1]
    while {[regsub -all {\{[^{}]*\}} $text {} text]} {}
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list]} { error "design.json has no top-level files" }
    return [regexp -all -inline {[^",\s]+} $list]
}
