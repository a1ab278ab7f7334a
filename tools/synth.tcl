read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)

# macros last, since the first library sets the units
read_liberty $env(CELL_LIB)
foreach lib $env(IO_LIB) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $env(DONT_USE)

read_rtl -top $env(TOP) -arrays bits {*}$env(RTL_FILES)
set_design_rules -same_polarity
set_register_policy -like $env(REGISTER_NAMES) keep
set_keep_registers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -shared -group 8
set_thread_count $env(THREADS)

# the unit report keeps each unit of the core as a module, to count its cells
if {[info exists env(KEEP_UNITS)]} {
  set_keep_hierarchy $env(KEEP_UNITS)
}

read_sdc $env(SDC)

# every pad stays, also one whose core side is not read yet
set_dont_touch [get_cells -filter "ref_name =~ sg13g2_IOPad*"]

# inner stages guide the equivalence checker, and change nothing in the netlist
synthesize -stages $env(STAGES)
report_results
report_design_area
if {[info exists env(KEEP_UNITS)]} {
  report_cell_usage
}
write_netlist $env(NETLIST)
