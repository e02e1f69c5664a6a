`verilator_config

// The dump holds the netlist's nets, not the nets inside the kit's cell and
// SRAM models. The bench files stay traced, because tracing_off on the file
// that instantiates the netlist would drop the netlist with it.
tracing_off -file "*/sg13g2_*.v"
tracing_off -file "*/RM_IHPSG13_*.v"
tracing_off -file "*/gate_cells.v"
