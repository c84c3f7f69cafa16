============================
Views read-back on run 9
============================

``make signoff`` of run 9, the release run of release 1.2 (``runs/009-release.rst``), built the views with
``scripts/views.sh`` from its final database inside ``make bad-inputs`` (4 threads) and read each back with the tool
that uses it. Each timing model was written in a session with one corner loaded, from an SDC without
``set_driving_cell``, and the read-back reads every model with its min library, as a chip's timer will; it fails if a
maximum differs from flat timing of the same database by more than 0.05 ps or a minimum is later by more than that.
It passed. Every COMPARE line (48, both modes at SS and FF) reads a difference of 0.0 ps, and every PORTS line 0.01 ps
or less. Excerpt of ``readback/summary.txt`` (layout, minimum tables, and the functional mode):

.. code-block:: text

   LEF MACRO tsu class BLOCK, 204.444 x 136.080 um
   LEF SUPPLY VSS GROUND: 19 shapes on M9
   LEF SUPPLY VDD POWER: 19 shapes on M9
   LEF PINS 1598 (1594 signal, 2 clock, 1 ground, 1 power)
   LEF PINS signal east M4 296
   LEF PINS signal east M6 221
   LEF PINS signal north M5 324
   LEF PINS signal south M5 238
   LEF PINS signal west M4 296
   LEF PINS signal west M6 221
   LEF PINS supply inside M9 2
   LEF OBS M1 whole block
   LEF OBS M2 whole block
   LEF OBS M3 whole block
   LEF OBS M4 whole block
   LEF OBS M5 whole block
   LEF OBS M6 whole block
   LEF OBS M7 whole block
   LEF OBS M8 whole block
   GDS TOP tsu
   GDS OUTLINE 0.000 0.000 204.444 136.080 um, database unit 0.00025 um
   GDS LAYER 1/0 (not in the layer map)
   GDS LAYER 1/251 (not in the layer map)
   GDS LAYER 2/0 (not in the layer map)
   GDS LAYER 3/251 (not in the layer map)
   GDS LAYER 7/0 GATE
   GDS LAYER 10/0 (not in the layer map)
   GDS LAYER 11/0 (not in the layer map)
   GDS LAYER 12/0 (not in the layer map)
   GDS LAYER 13/0 (not in the layer map)
   GDS LAYER 16/0 (not in the layer map)
   GDS LAYER 17/0 (not in the layer map)
   GDS LAYER 18/0 V0
   GDS LAYER 19/0 M1
   GDS LAYER 19/251 M1.PIN
   GDS LAYER 20/0 M2
   GDS LAYER 20/251 M2.PIN
   GDS LAYER 21/0 V1
   GDS LAYER 25/0 V2
   GDS LAYER 30/0 M3
   GDS LAYER 31/0 (not in the layer map)
   GDS LAYER 35/0 V3
   GDS LAYER 40/0 M4
   GDS LAYER 40/2 M4.LABEL
   GDS LAYER 40/251 M4.PIN
   GDS LAYER 45/0 V4
   GDS LAYER 50/0 M5
   GDS LAYER 50/2 M5.LABEL
   GDS LAYER 50/251 M5.PIN
   GDS LAYER 55/0 V5
   GDS LAYER 60/0 M6
   GDS LAYER 60/2 M6.LABEL
   GDS LAYER 60/251 M6.PIN
   GDS LAYER 65/0 V6
   GDS LAYER 70/0 M7
   GDS LAYER 75/0 V7
   GDS LAYER 80/0 M8
   GDS LAYER 85/0 V8
   GDS LAYER 88/0 (not in the layer map)
   GDS LAYER 90/0 M9
   GDS LAYER 90/2 M9.LABEL
   GDS LAYER 90/251 M9.PIN
   GDS LAYER 97/0 (not in the layer map)
   GDS LAYER 98/0 (not in the layer map)
   GDS LAYER 100/0 BOUNDARY
   GDS LAYER 235/0 DIEAREA
   GDS CELLS decap 42816
   GDS CELLS filler 38282
   GDS CELLS logic 66678
   GDS CELLS sram 8
   GDS CELLS tap 2064
   GDS CELLS via 787299
   GDS EMPTY fakeram_256x64
   MINIMUM func FF: 1270 clock-to-output tables moved earlier by 3.72 to 14.86 ps (most on scan_out[7] cell_fall), in tsu_func_ff_min.lib
   INSERTION func FF core_clk: 10023 sinks, min 212.5, max 246.0, flop mean 225.3, budget reference 221.2 ps (8 SRAM clock pins, 219.6 to 237.1)
   INSERTION func FF ring_clk: 84 sinks, min 79.3, max 84.7, flop mean 82.0, budget reference 80.4 ps (0 SRAM clock pins, 0.0 to 0.0)
   MINIMUM func SS: 1270 clock-to-output tables moved earlier by 7.71 to 27.81 ps (most on scan_out[7] cell_rise), in tsu_func_ss_min.lib
   INSERTION func SS core_clk: 10023 sinks, min 349.0, max 404.2, flop mean 371.0, budget reference 363.3 ps (8 SRAM clock pins, 363.0 to 380.6)
   INSERTION func SS ring_clk: 84 sinks, min 127.2, max 136.5, flop mean 132.0, budget reference 129.0 ps (0 SRAM clock pins, 0.0 to 0.0)
   MINIMUM shift FF: 1270 clock-to-output tables moved earlier by 3.72 to 14.86 ps (most on scan_out[7] cell_fall), in tsu_shift_ff_min.lib
   MINIMUM shift SS: 1270 clock-to-output tables moved earlier by 7.71 to 27.81 ps (most on scan_out[7] cell_rise), in tsu_shift_ss_min.lib
   COMPARE func/FF  core_clk input       max    242.51    263.51    263.51     0.0  bus_in_valid
   COMPARE func/FF  core_clk input       min     -2.50     22.06     22.06     0.0  fac_data[34]
   COMPARE func/FF  core_clk output      max    264.38    274.17    274.17     0.0  bus_out_data[202]
   COMPARE func/FF  core_clk output      min     38.75     41.21     41.21     0.0  vout_data[40]
   COMPARE func/FF  ring_clk input       max    246.72    264.05    264.05     0.0  scan_in[8]
   COMPARE func/FF  ring_clk input       min     11.59     21.72     21.72     0.0  ring_in_data[39]
   COMPARE func/FF  ring_clk output      max    430.11    432.01    432.01     0.0  scan_out[8]
   COMPARE func/FF  ring_clk output      min     27.38     29.25     29.25     0.0  scan_out[8]
   COMPARE func/FF  core_clk pass_input  max    242.51    263.51    263.51     0.0  bus_in_valid
   COMPARE func/FF  core_clk pass_input  min      2.29     27.09     27.09     0.0  bus_in_data[25]
   COMPARE func/FF  core_clk pass_output max    264.38    274.17    274.17     0.0  bus_out_data[202]
   COMPARE func/FF  core_clk pass_output min     46.44     49.31     49.31     0.0  bus_out_data[332]
   COMPARE func/SS  core_clk input       max    101.54    136.51    136.51     0.0  bus_in_valid
   COMPARE func/SS  core_clk input       min      8.12     49.03     49.03     0.0  fac_data[34]
   COMPARE func/SS  core_clk output      max    108.05    125.29    125.29     0.0  bus_out_data[227]
   COMPARE func/SS  core_clk output      min     83.57     88.39     88.39     0.0  vout_data[55]
   COMPARE func/SS  ring_clk input       max    100.24    128.43    128.43     0.0  scan_in[8]
   COMPARE func/SS  ring_clk input       min     37.64     53.85     53.85     0.0  ring_in_data[8]
   COMPARE func/SS  ring_clk output      max    356.05    361.47    361.47     0.0  scan_out[8]
   COMPARE func/SS  ring_clk output      min     90.82     96.02     96.02     0.0  scan_out[8]
   COMPARE func/SS  core_clk pass_input  max    101.54    136.51    136.51     0.0  bus_in_valid
   COMPARE func/SS  core_clk pass_input  min     24.16     65.61     65.61     0.0  bus_in_data[33]
   COMPARE func/SS  core_clk pass_output max    108.05    125.29    125.29     0.0  bus_out_data[227]
   COMPARE func/SS  core_clk pass_output min     84.62     89.49     89.49     0.0  bus_out_data[332]
   PORTS func/FF input max: 923 ports, model-flat -0.01 to 0.01 ps (most on ring_in_data[18]), timed in flat timing only: core_rst_n, ring_rst_n
   PORTS func/FF input min: 923 ports, model-flat -0.01 to 0.00 ps (most on bus_in_data[0])
   PORTS func/FF output max: 635 ports, model-flat -0.01 to 0.01 ps (most on bus_out_data[368])
   PORTS func/FF output min: 635 ports, model-flat -0.01 to 0.00 ps (most on bus_out_data[0])
   PORTS func/SS input max: 923 ports, model-flat -0.01 to 0.01 ps (most on ring_in_data[0]), timed in flat timing only: core_rst_n, ring_rst_n
   PORTS func/SS input min: 923 ports, model-flat 0.00 to 0.01 ps (most on fac_data[111])
   PORTS func/SS output max: 635 ports, model-flat -0.01 to 0.00 ps (most on bus_out_data[0])
   PORTS func/SS output min: 635 ports, model-flat -0.01 to 0.01 ps (most on bus_out_data[8])

The columns of the COMPARE lines are mode and corner, clock, group, side, the worst slack with the SDC's derates,
flat timing nominal, the model, the difference and the port. The INSERTION lines give each clock's insertion delay
from its pin, nominal, as ``doc/integration.rst`` uses it.
The reset pins are timed in flat timing only, since their 1 ns bound is an exception that the models can't carry.
The SRAM timing rests on the typical-only view, so the figures through an SRAM are estimates.
