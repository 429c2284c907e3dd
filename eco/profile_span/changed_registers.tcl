# Registers whose next state differs between two netlists

# Read the netlists as gold (release) and gate (patched), with the cells' functions
yosys read_liberty -ignore_miss_func $::env(CELL_LIB)
foreach lib $::env(BLACKBOX_LIBS) {
  yosys read_liberty -lib $lib
}
yosys read_verilog $::env(RELEASE_NETLIST)
yosys rename wareham_acq gold
yosys read_verilog $::env(PATCHED_NETLIST)
yosys rename wareham_acq gate
yosys flatten gold gate

# Pair only the names that the netlists share by design: registers, ports and partitions
# Gate and net names of synthesis (_NNNNN_) are hidden, since equal numbers mean nothing across runs.
yosys rename -hide w:_*
yosys opt_clean
yosys async2sync

# Prove each register's next state from equal register values one cycle before
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 1
yosys tee -q -o $::env(OUT).status equiv_status

# List each register with an unproven data input
set handle [open $::env(OUT).status]
set status [read $handle]
close $handle
set changed {}
set unproven 0
foreach {line wire} [regexp -all -inline -line {^\s*Unproven \$equiv \S+ \\(\S+)_gold } $status] {
  incr unproven
  if {![regexp {^(.*)\.D$} $wire -> register]} {
    error "unproven point $wire is not a register's data input"
  }
  lappend changed $register
}
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven counted] || $counted != $unproven} {
  error "equiv_status of $::env(OUT).status could not be read"
}
set handle [open $::env(OUT) w]
puts -nonewline $handle [join [lsort $changed] \n]
puts $handle ""
close $handle
yosys log "changed_registers: $proven points proven, [llength $changed] registers changed, listed in $::env(OUT)"
