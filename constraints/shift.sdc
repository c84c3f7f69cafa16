# Sundsvall-TSU scan shift mode (times in ps, loads in fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Shift holds scan_en high, so every scan flop takes SI and every clock gate
# is open, and scan_mode high, so the reset pins drive the logic directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# The scan protocol holds both reset pins high through every shift (see the
# specification, Scan and clock gating), so they carry no edge in this mode.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Ports of the core_clk domain and chains 0 to 7
set core_inputs [get_ports {core_rst_n fac_valid fac_data[*] row_valid row_data[*]
  bus_in_valid bus_in_data[*] crd_in[*] vin_valid vin_data[*] vout_ready
  scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {fac_ready row_ready bus_out_valid bus_out_data[*]
  crd_out[*] vin_ready vout_valid vout_data[*] scan_out[0] scan_out[1]
  scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 4000 $core_inputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 4000 $core_outputs

# Ports of the ring_clk domain and chain 8
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set_input_delay {*}$ring -min 0 $ring_inputs
set_input_delay {*}$ring -max 4000 $ring_inputs
set_output_delay {*}$ring -min 0 $ring_outputs
set_output_delay {*}$ring -max 4000 $ring_outputs

# Clock domain crossings
# The functional crossings stay in the netlist during shift. They keep the
# same bound as in functional mode, one core_clk period from the source flop
# without clock latency, and no hold check, because the two clocks still come
# from separate pins. The source flops are found from the ring_clk side.
proc crossing_pairs {} {
  set core_inputs {}
  foreach pin [all_registers -clock core_clk -data_pins] {
    dict set core_inputs [get_full_name $pin] 1
  }
  set core_registers {}
  foreach register [all_registers -clock core_clk -cells] {
    dict set core_registers [get_full_name $register] 1
  }

  set pairs {}
  foreach register [all_registers -clock ring_clk -cells] {
    set outputs [get_pins -of_objects $register -filter "direction == output"]
    set ends {}
    foreach pin [get_fanout -from $outputs -endpoints_only] {
      if {[dict exists $core_inputs [get_full_name $pin]]} {
        lappend ends $pin
      }
    }
    if {[llength $ends]} {
      dict set pairs $register $ends
    }
  }

  foreach pin [all_registers -clock ring_clk -data_pins] {
    foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
      if {[dict exists $core_registers [get_full_name $start]]} {
        dict lappend pairs $start $pin
      }
    }
  }
  return $pairs
}

# One core_clk period from each source flop, and no hold check
dict for {source ends} [crossing_pairs] {
  set_max_delay -ignore_clock_latency 1000 -from $source -to $ends
  set_false_path -hold -from $source -to $ends
}
