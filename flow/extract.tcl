# Parasitics of a routed layout, as sign-off extracts them

source [file join [file dirname [info script]] common.tcl]

# Read the routed layout with the technology's own wire and via resistance
set corners $::env(CORNERS)
read_views [list [lindex $corners 0]]
read_def $::env(DEF_FILE)

# Extract at nominal
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal $::env(SPEF_STEM)_nominal.spef
write_spef $nominal
set handle [open $nominal]
set text [read $handle]
close $handle

# Scale the capacitance to each corner's wires, 12% up at slow and down at fast, as sign-off does
foreach corner $corners {
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set scaled $text
  if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled]} {
    error "$nominal has no *C_UNIT line of 1 PF to scale"
  }
  set handle [open $::env(SPEF_STEM)_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
  puts "Wrote $::env(SPEF_STEM)_$corner.spef, capacitance scaled by $scale"
}
