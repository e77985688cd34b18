# llrb reference for the equivalence check

# Read the words of the command line
set settings [dict create top llrb reference build/llrb/eqcheck/in/ref.v libs build/llrb/lib parameters {} sources {} removed {scan_out}]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value] || ![dict exists $settings $key]} {
        error "reference.tcl: unknown word '$word' (known: [dict keys $settings])"
    }
    dict set settings $key $value
}
dict for {key value} $settings { set $key $value }

source tools/sources.tcl
if {$sources eq ""} { set sources [design_files] }
puts "reference: top $top, parameters {$parameters}, without {$removed}"

# Read the cells that the RTL instantiates
read_liberty [glob $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
read_liberty $libs/fakeram_256x128.lib

# Read the design
set words [list -top $top]
foreach parameter $parameters { lappend words -parameter $parameter }
read_rtl {*}$words {*}$sources

# Drop the outputs that the scan stitch rewires
remove_ports $removed

# Write the reference
file mkdir [file dirname $reference]
write_reference -findings $reference.found $reference
puts "reference: wrote $reference"
