# register names as the RTL reads in a flattened elaboration, which synthesis keeps so that
# every flip-flop of the netlist pairs by name with its RTL register
yosys read_liberty -lib $::env(CELL_LIB)
foreach lib [concat $::env(IO_LIB) $::env(MACRO_LIBS)] {
  yosys read_liberty -lib $lib
}
yosys read_slang --top $::env(TOP) --single-unit --ignore-assertions --ignore-timing -Irtl {*}$::env(RTL_FILES)
yosys hierarchy -top $::env(TOP)

yosys proc -norom
yosys flatten -noscopeinfo
yosys opt_clean
yosys memory_collect
yosys memory_map
yosys techmap
yosys opt_clean
yosys write_verilog -noattr -noexpr $::env(ELABORATED)
